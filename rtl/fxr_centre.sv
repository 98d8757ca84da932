// ----------------------------------------------------------------------
// fxr_centre.sv    Read-side centring, fill and breach control
// ----------------------------------------------------------------------

module fxr_centre
  import fxr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [EB_PTR_BITS-1:0] write_done,
  input  logic [EB_PTR_BITS-1:0] emit_done,
  input  logic                   record_hit,
  input  logic [EB_PTR_BITS-1:0] record_addr,
  input  logic                   mf_lock,
  input  logic [15:0]            latency,
  input  logic                   ratio_ready,
  input  logic                   centre_fail,
  input  logic                   misplace,
  input  logic                   underrun,
  input  logic                   recentre,

  output logic                   read_run,
  output logic                   run_next,
  output logic                   start,
  output logic [EB_PTR_BITS-1:0] idle_ptr,
  output logic                   fetch_hold,
  output logic [EB_PTR_BITS-1:0] fill,
  output logic                   breach_event
);

  logic [EB_PTR_BITS-1:0] fill_now;
  logic                   outside;
  logic                   stop;
  logic                   recorded;
  logic [EB_PTR_BITS-1:0] recorded_addr;
  logic [2:0]             recorded_age;
  logic                   settled;
  logic                   armed;
  logic                   start_pending;
  logic                   breach;

  // Fill from the registered pointer copies of the buffer
  assign fill_now = write_done - emit_done;
  assign outside  = (fill_now < EB_PTR_BITS'(EB_LOW_LIMIT)) || (fill_now > EB_PTR_BITS'(EB_HIGH_LIMIT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill   <= '0;
      breach <= 1'b0;
    end else begin
      fill   <= fill_now;
      breach <= read_run && outside && !breach;
    end
  end

  // An underrun of the prefetch queue counts as a breach
  assign breach_event = read_run && (breach || underrun);

  // Run and stop. The latency sees a new record through six registers,
  // so a start waits until the record is seven cycles old.
  assign stop     = breach || misplace || underrun || !mf_lock || recentre;
  assign settled  = recorded && (recorded_age == 3'd7);
  assign armed    = !read_run && !start_pending && !recorded && mf_lock && ratio_ready && !centre_fail && !recentre;
  assign start    = !read_run && !start_pending && settled && mf_lock && ratio_ready && !centre_fail && !recentre && (latency >= 16'(LATENCY_TARGET));
  assign run_next = start_pending || (read_run && !stop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_run      <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      read_run      <= run_next;
      start_pending <= start;
    end
  end

  // Record of the next multiframe start, cleared at every return to IDLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recorded     <= 1'b0;
      recorded_age <= 3'd0;
    end else if (read_run || !mf_lock || recentre) begin
      recorded     <= 1'b0;
      recorded_age <= 3'd0;
    end else if (armed && record_hit) begin
      recorded     <= 1'b1;
      recorded_age <= 3'd0;
    end else if (recorded && (recorded_age != 3'd7)) begin
      recorded_age <= recorded_age + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (armed && record_hit) begin
      recorded_addr <= record_addr;
    end
  end

  // Pointer that the read side holds in IDLE. The fetch starts once the
  // buffer's copy of the emit pointer holds the recorded address.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_ptr   <= '0;
      fetch_hold <= 1'b1;
    end else begin
      idle_ptr   <= recorded ? recorded_addr : write_done;
      fetch_hold <= !run_next && !(recorded && (recorded_age >= 3'd3));
    end
  end

endmodule
