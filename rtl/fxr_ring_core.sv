// ----------------------------------------------------------------------
// fxr_ring_core.sv    Ring stop, core clock side
// ----------------------------------------------------------------------

module fxr_ring_core
  import fxr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // Handshake
  input  logic             req_sync,
  output logic             ack,
  output logic             ready,

  // Command from the ring side, stable while req is high
  input  logic             cmd_write,
  input  logic [2:0]       cmd_target,
  input  logic [7:0]       cmd_addr,
  input  logic [31:0]      cmd_wdata,

  // Response to the ring side, stable while ack is high
  output logic             resp_error,
  output logic [31:0]      resp_rdata,

  // Register buses, target 0 is the top, 1 to 4 the partitions
  output logic [4:0]       bus_req,
  output logic             bus_write,
  output logic [7:0]       bus_addr,
  output logic [31:0]      bus_wdata,
  input  logic [4:0]       bus_ack,
  input  logic [4:0][31:0] bus_rdata
);

  typedef enum logic [1:0] {
    IDLE     = 2'd0,
    ACCESS   = 2'd1,
    RESPONSE = 2'd2
  } state_t;

  state_t     state;
  logic [4:0] target;
  logic       waited;
  logic       start;
  logic       finish;

  logic [1:0] settle;

  // Ready rises once req is seen low after reset, so a request left over
  // from before the reset is never served. The req synchronizer is reset
  // with the core, so its output is trusted only two edges after release.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'b00;
      ready  <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1] && !req_sync) begin
        ready <= 1'b1;
      end
    end
  end

  assign start = (state == IDLE) && ready && req_sync;

  // ====================================================================
  // Bus request
  // ====================================================================

  // Fields are taken from the ring side only while req is seen high
  always_ff @(posedge clk) begin
    if (start) begin
      bus_write <= cmd_write;
      bus_addr  <= cmd_addr;
      bus_wdata <= cmd_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_req <= '0;
    end else begin
      for (int index = 0; index < 5; index++) begin
        bus_req[index] <= start && (cmd_target == 3'(index));
      end
    end
  end

  // Target held one-hot for the response select
  always_ff @(posedge clk) begin
    if (start) begin
      for (int index = 0; index < 5; index++) begin
        target[index] <= cmd_target == 3'(index);
      end
    end
  end

  // ====================================================================
  // Sequence
  // ====================================================================

  // Every target acknowledges exactly two cycles after its request, and
  // a missing acknowledge is answered with ERROR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      waited     <= 1'b0;
      finish     <= 1'b0;
      ack        <= 1'b0;
    end else begin
      waited     <= state == ACCESS;
      finish     <= (state == ACCESS) && waited && !finish;
      case (state)
        IDLE: begin
          if (start) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (finish) begin
            state <= req_sync ? RESPONSE : IDLE;
            ack   <= req_sync;
          end
        end
        RESPONSE: begin
          if (!req_sync) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Response fields have no reset, so that they stay stable for the ring
  // side when a core reset drops ack
  logic        selected_ack;
  logic [31:0] selected_rdata;

  always_comb begin
    selected_ack   = 1'b0;
    selected_rdata = 32'd0;
    for (int index = 0; index < 5; index++) begin
      selected_ack   = selected_ack | (target[index] & bus_ack[index]);
      selected_rdata = selected_rdata | ({32{target[index]}} & bus_rdata[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      resp_error <= !selected_ack;
      resp_rdata <= selected_rdata;
    end
  end

endmodule
