// ----------------------------------------------------------------------
// fxr_ring_side.sv    Ring stop, ring clock side
// ----------------------------------------------------------------------

module fxr_ring_side
  import fxr_pkg::*;
(
  input  logic        ring_clk,
  input  logic        rst_n,

  // Ring
  input  logic        ring_in_valid,
  input  logic        ring_in_sop,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_sop,
  output logic [31:0] ring_out_data,

  // Handshake, synchronized levels from the core side
  output logic        req,
  input  logic        ack_sync,
  input  logic        ready_sync,

  // Command, held while req is high
  output logic        cmd_write,
  output logic [2:0]  cmd_target,
  output logic [7:0]  cmd_addr,
  output logic [31:0] cmd_wdata,

  // Response, held by the core side while ack is high
  input  logic        resp_error,
  input  logic [31:0] resp_rdata
);

  typedef enum logic [1:0] {
    IDLE      = 2'd0,
    WAIT_DATA = 2'd1,
    REQUEST   = 2'd2,
    RELEASE   = 2'd3
  } state_t;

  state_t state;

  // ====================================================================
  // First forwarding register
  // ====================================================================

  logic        in_valid;
  logic        in_sop;
  logic [31:0] in_data;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sop   <= 1'b0;
      in_data  <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_sop   <= ring_in_sop;
      in_data  <= ring_in_data;
    end
  end

  // Header fields
  logic [1:0] in_op;
  logic [3:0] in_stop;
  logic [3:0] in_tag;
  logic [2:0] in_target;
  logic [7:0] in_addr;

  assign in_op     = in_data[31:30];
  assign in_stop   = in_data[29:26];
  assign in_tag    = in_data[25:22];
  assign in_target = in_data[10:8];
  assign in_addr   = in_data[7:0];

  // Synchronizers share this reset, so their outputs are trusted only
  // after two edges
  logic [1:0] settle;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // ====================================================================
  // Word classes
  // ====================================================================

  logic       numbered;
  logic [3:0] stop_number;
  logic       drop_next;
  logic       resp_pending;
  logic       resp_two;
  logic       resp_second;
  logic       in_header;
  logic       in_word;
  logic       in_enumerate;
  logic       in_command;
  logic       bad_target;
  logic       free;
  logic       take;
  logic       reject;
  logic [1:0] reject_status;
  logic       take_data;
  logic       drop_word;
  logic       write_missing;
  logic       insert_header;

  assign in_header    = in_valid && in_sop;
  assign in_word      = in_valid && !in_sop;
  assign in_enumerate = in_header && (in_op == RING_OP_ENUMERATE);
  assign in_command   = in_header && !in_op[1] && numbered && (in_stop == stop_number);
  assign bad_target   = in_target >= 3'(RING_TARGETS);
  assign free         = (state == IDLE) && !resp_pending && !ack_sync && settle[1];

  // Own command: taken, or answered at once in its own slot
  assign take   = in_command && !bad_target && free && ready_sync;
  assign reject = in_command && !take;

  // A target above 4 and a core in reset give ERROR, a busy stop BUSY
  assign reject_status = (!bad_target && !free) ? RING_BUSY : RING_ERROR;

  // Data word of a taken or rejected write
  assign take_data     = (state == WAIT_DATA) && in_word;
  assign write_missing = (state == WAIT_DATA) && !in_word;
  assign drop_word     = drop_next && in_word;

  // A two-word response also needs the slot behind this one empty, so
  // that an upstream header there is never held up or split
  assign insert_header = !in_valid && resp_pending && !resp_second && (!resp_two || !ring_in_valid);

  // ====================================================================
  // Second forwarding register
  // ====================================================================

  logic [31:0] reject_header;
  logic [31:0] enumerate_header;
  logic [3:0]  cmd_stop;
  logic [3:0]  cmd_tag;
  logic [1:0]  resp_status;
  logic [31:0] resp_header;
  logic [31:0] resp_data;

  assign reject_header    = {RING_OP_RESPONSE, in_stop, in_tag, reject_status, 9'd0, in_target, in_addr};
  assign enumerate_header = {in_op, in_stop + 4'd1, in_data[25:0]};
  assign resp_header      = {RING_OP_RESPONSE, cmd_stop, cmd_tag, resp_status, 9'd0, cmd_target, cmd_addr};

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_sop   <= 1'b0;
      ring_out_data  <= '0;
    end else if (take || take_data || drop_word) begin
      ring_out_valid <= 1'b0;
      ring_out_sop   <= 1'b0;
      ring_out_data  <= '0;
    end else if (reject) begin
      ring_out_valid <= 1'b1;
      ring_out_sop   <= 1'b1;
      ring_out_data  <= reject_header;
    end else if (in_enumerate) begin
      ring_out_valid <= 1'b1;
      ring_out_sop   <= 1'b1;
      ring_out_data  <= enumerate_header;
    end else if (in_valid) begin
      ring_out_valid <= 1'b1;
      ring_out_sop   <= in_sop;
      ring_out_data  <= in_data;
    end else if (resp_second) begin
      ring_out_valid <= 1'b1;
      ring_out_sop   <= 1'b0;
      ring_out_data  <= resp_data;
    end else if (insert_header) begin
      ring_out_valid <= 1'b1;
      ring_out_sop   <= 1'b1;
      ring_out_data  <= resp_header;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_sop   <= 1'b0;
      ring_out_data  <= '0;
    end
  end

  // ====================================================================
  // Stop number and word removal
  // ====================================================================

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      numbered    <= 1'b0;
      stop_number <= '0;
      drop_next   <= 1'b0;
    end else begin
      if (in_enumerate) begin
        numbered    <= 1'b1;
        stop_number <= in_stop;
      end
      drop_next <= reject && in_op[0];
    end
  end

  // ====================================================================
  // Command and handshake
  // ====================================================================

  // Command fields have no reset, so that they stay stable for the core
  // side when a ring reset drops req in the middle of a transfer
  always_ff @(posedge ring_clk) begin
    if (take) begin
      cmd_write  <= in_op[0];
      cmd_target <= in_target;
      cmd_addr   <= in_addr;
      cmd_stop   <= in_stop;
      cmd_tag    <= in_tag;
    end
    if (take_data) begin
      cmd_wdata <= in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      req   <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take && in_op[0]) begin
            state <= WAIT_DATA;
          end else if (take) begin
            state <= REQUEST;
            req   <= 1'b1;
          end
        end
        WAIT_DATA: begin
          if (take_data) begin
            state <= REQUEST;
            req   <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        REQUEST: begin
          if (ack_sync || !ready_sync) begin
            state <= RELEASE;
            req   <= 1'b0;
          end
        end
        RELEASE: begin
          if (!ack_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ====================================================================
  // Response
  // ====================================================================

  logic complete;
  logic abort;

  // A core reset during the transfer drops ready and ends it with ERROR
  assign complete = (state == REQUEST) && ack_sync;
  assign abort    = ((state == REQUEST) && !ack_sync && !ready_sync) || write_missing;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      resp_pending <= 1'b0;
      resp_two     <= 1'b0;
      resp_second  <= 1'b0;
    end else if (complete) begin
      resp_pending <= 1'b1;
      resp_two     <= !cmd_write && !resp_error;
    end else if (abort) begin
      resp_pending <= 1'b1;
      resp_two     <= 1'b0;
    end else if (resp_second) begin
      resp_pending <= 1'b0;
      resp_second  <= 1'b0;
    end else if (insert_header) begin
      resp_pending <= resp_two;
      resp_second  <= resp_two;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (complete) begin
      resp_status <= resp_error ? RING_ERROR : RING_OK;
      resp_data   <= resp_rdata;
    end else if (abort) begin
      resp_status <= RING_ERROR;
    end
  end

endmodule
