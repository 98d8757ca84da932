// ----------------------------------------------------------------------
// fxr_model_pkg.sv    Reference model of the instance streams
// ----------------------------------------------------------------------

package fxr_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ====================================================================
  // Stream and buffer figures
  // ====================================================================

  localparam int          SLOTS             = 20;
  localparam int          OH_PER_FRAME      = 8;
  localparam int          OH_PER_MULTIFRAME = 256;
  localparam int          SPACING_RESET     = 1023;
  localparam logic [65:0] ERROR_BLOCK       = {2'b10, {8{7'h1E}}, 8'h1E};
  localparam logic [23:0] RATE_NOMINAL      = 24'h6A_AAAB;

  // Buffer depth: 1,024 blocks in the deep-buffer derivative, whose
  // configurations define FXR_EB_DEPTH, else 512
`ifdef FXR_EB_DEPTH
  localparam int          BUFFER_DEPTH      = `FXR_EB_DEPTH;
`else
  localparam int          BUFFER_DEPTH      = 512;
`endif

  localparam int          LATENCY_TARGET    = 256;
  localparam int          LATENCY_BAND      = 40;
  localparam int          FILL_LOW          = 8;
  localparam int          FILL_HIGH         = BUFFER_DEPTH - 8;
  localparam int          CENTRE_MIN        = 10;
  localparam int          DESKEW_LIMIT      = 252;

  // Register ring
  localparam logic [1:0]  OP_READ           = 2'b00;
  localparam logic [1:0]  OP_WRITE          = 2'b01;
  localparam logic [1:0]  OP_ENUMERATE      = 2'b10;
  localparam logic [1:0]  OP_RESPONSE       = 2'b11;
  localparam logic [1:0]  STATUS_OK         = 2'b00;
  localparam logic [1:0]  STATUS_ERROR      = 2'b01;
  localparam logic [1:0]  STATUS_BUSY       = 2'b10;
  localparam int          RING_TARGETS      = 5;

  // Response timing in ring_clk cycles, from the edge that samples the
  // header or the core reset to the edge that samples the response
  localparam int          OK_READ_MIN       = 6;
  localparam int          OK_WRITE_MIN      = 7;
  localparam int          OK_MAX            = 10;
  localparam int          CUT_AFTER_RESET   = 4;
  localparam int          CUT_READ_MIN      = 4;
  localparam int          CUT_WRITE_MIN     = 5;
  localparam int          NO_DATA_ERROR     = 4;

  // The core side is ready within six clk cycles after rst_n rises, and
  // the ring side sees it two ring_clk edges later: never at the first
  // ring_clk edge after the rise, always from the third. A request cut by
  // the reset can delay it until the cut command's ERROR leaves.
  localparam int          READY_EDGE_FIRST  = 2;
  localparam int          READY_EDGE_LAST   = 3;

  // Core clock edge after rst_n rises that samples the first input block
  localparam int          FIRST_TAKEN_EDGE  = 4;

  // ====================================================================
  // Block coding
  // ====================================================================

  // Fills the free bits of every test block, so that a stuck or swapped
  // payload bit shows as a mismatch.
  function automatic logic [31:0] scramble(logic [31:0] first, logic [31:0] second);
    logic [31:0] value;
    value = (first * 32'h9E37_79B1) ^ ((second + 32'h7F4A_7C15) * 32'h85EB_CA6B);
    value = value ^ (value >> 16);
    value = value * 32'h7FEB_352D;
    value = value ^ (value >> 15);
    value = value * 32'h846C_A68B;
    value = value ^ (value >> 16);
    return value;
  endfunction

  // Overhead block with its count in the don't-care bits
  function automatic logic [65:0] overhead_block(int stream_id, longint count,
                                                 bit calendar, bit request, bit acknowledge);
    logic [63:0] payload;
    logic [31:0] tag;
    int          index;
    index = int'(count % OH_PER_MULTIFRAME);
    tag = scramble(32'(stream_id) ^ 32'h0F0F_0000, 32'(count));
    payload = '0;
    payload[7:0]   = 8'h4B;
    payload[8]     = calendar;
    payload[9]     = (index / OH_PER_FRAME) >= 16;
    payload[10]    = request;
    payload[11]    = acknowledge;
    payload[12]    = (index % OH_PER_FRAME) == 0;
    payload[31:13] = 19'(count);
    payload[35:32] = 4'h5;
    payload[63:36] = {4'(stream_id), tag[23:0]};
    return {2'b10, payload};
  endfunction

  // Data block at one full-rate position
  function automatic logic [65:0] data_block(int stream_id, longint position);
    logic [31:0] tag;
    tag = scramble(32'(stream_id) ^ 32'h5A00_0000, 32'(position));
    return {2'b01, 4'(stream_id), tag[27:0], 32'(position)};
  endfunction

  function automatic bit is_overhead(logic [65:0] block);
    return block[65:64] === 2'b10 && block[7:0] === 8'h4B && block[35:32] === 4'h5;
  endfunction

  function automatic longint overhead_count(logic [65:0] block);
    return longint'(block[31:13]);
  endfunction

  // SF and OMF alone mark the first half of every frame; the count that
  // the test stream carries tells the multiframe start itself.
  function automatic bit starts_multiframe(logic [65:0] block);
    return is_overhead(block) && overhead_count(block) % OH_PER_MULTIFRAME == 0;
  endfunction

  function automatic string describe(logic [65:0] block);
    if (block === ERROR_BLOCK)
      return "error block";
    if (is_overhead(block))
      return $sformatf("overhead %0d (instance %0d, index %0d, C %0d)",
                       overhead_count(block), block[63:60],
                       overhead_count(block) % OH_PER_MULTIFRAME, block[8]);
    if (block[65:64] === 2'b01)
      return $sformatf("data at %0d (instance %0d)", block[31:0], block[63:60]);
    return $sformatf("block %h", block);
  endfunction

  // ====================================================================
  // Rates and bounds
  // ====================================================================

  function automatic int available_slots(logic [19:0] mask);
    return SLOTS - $countones(mask);
  endfunction

  // Output-to-input block ratio over an overhead period
  function automatic real ratio(int spacing, int slots);
    return (real'(SLOTS) * spacing + 1.0) / (real'(slots) * spacing + 1.0);
  endfunction

  // Crunched blocks per cycle, unsigned with 22 fractional bits
  function automatic logic [23:0] rate_word(int spacing, int slots);
    longint numerator;
    longint denominator;
    numerator   = 5 * (longint'(slots) * spacing + 1) * (longint'(1) << 22);
    denominator = 3 * (longint'(SLOTS) * spacing + 1);
    return 24'((2 * numerator + denominator) / (2 * denominator));
  endfunction

  function automatic real target_fill(int spacing, int slots);
    return real'(LATENCY_TARGET) / ratio(spacing, slots);
  endfunction

  function automatic bit centre_fails(int spacing, int slots);
    return target_fill(spacing, slots) < real'(CENTRE_MIN);
  endfunction

  // Output positions of one multiframe
  function automatic longint multiframe_blocks(int spacing);
    return longint'(OH_PER_MULTIFRAME) * (SLOTS * spacing + 1);
  endfunction

  // ====================================================================
  // Register ring stop
  // ====================================================================

  // Immediate answer to a command for the stop; OK means taken
  function automatic logic [1:0] command_answer(int target, bit busy, bit core_ready);
    if (target >= RING_TARGETS)
      return STATUS_ERROR;
    if (busy)
      return STATUS_BUSY;
    if (!core_ready)
      return STATUS_ERROR;
    return STATUS_OK;
  endfunction

  // Sampling edges of the ERROR response of a command cut by a core
  // reset, on a ring with free slots. The core side drops ready within
  // two clk cycles of the reset, which the ring side sees one or two
  // edges later.
  function automatic longint cut_error_first(longint header, longint reset, bit write);
    longint earliest;
    earliest = reset + CUT_AFTER_RESET;
    if (header + (write ? CUT_WRITE_MIN : CUT_READ_MIN) > earliest)
      earliest = header + (write ? CUT_WRITE_MIN : CUT_READ_MIN);
    return earliest;
  endfunction

  function automatic longint cut_error_last(longint header, longint reset, bit write);
    longint latest;
    latest = reset + CUT_AFTER_RESET + 1;
    if (header + (write ? CUT_WRITE_MIN : CUT_READ_MIN) > latest)
      latest = header + (write ? CUT_WRITE_MIN : CUT_READ_MIN);
    return latest;
  endfunction

  // Register value after a ring write; a header without its data word
  // writes nothing
  function automatic logic [31:0] written_value(logic [31:0] old_value, logic [31:0] data,
                                                bit with_data);
    return with_data ? data : old_value;
  endfunction

  // ====================================================================
  // Full-rate instance stream and its crunched form
  // ====================================================================

  class fxr_stream;

    int          stream_id;
    int          spacing;
    logic [19:0] mask [2];
    bit          calendar;
    bit          request;
    bit          acknowledge;
    longint      position;
    longint      overheads;
    int          period_position;

    // Taken at the next overhead block
    int          next_spacing;
    bit          next_calendar;
    logic [31:0] spoil_pattern;
    logic [7:0]  omf_pattern;
    logic [7:0]  sf_pattern;

    function new(int stream_id, int spacing, logic [19:0] mask_a, logic [19:0] mask_b,
                 longint first_overhead = 0);
      this.stream_id  = stream_id;
      this.spacing    = spacing;
      this.mask[0]    = mask_a;
      this.mask[1]    = mask_b;
      calendar        = 1'b0;
      request         = 1'b0;
      acknowledge     = 1'b0;
      overheads       = first_overhead;
      position        = first_overhead * (SLOTS * spacing + 1);
      period_position = 0;
      next_spacing    = spacing;
      next_calendar   = 1'b0;
      spoil_pattern   = '0;
      omf_pattern     = '0;
      sf_pattern      = '0;
    endfunction

    // Next block of the full-rate stream, and whether the crunched stream keeps it
    function void next_full(output logic [65:0] block, output bit kept);
      if (period_position == 0) begin
        spacing  = next_spacing;
        calendar = next_calendar;
        block    = overhead_block(stream_id, overheads, calendar, request, acknowledge);
        if (spoil_pattern != '0 && (overheads % OH_PER_MULTIFRAME) inside {[8:240]}) begin
          if (spoil_pattern[0])
            block[35:32] = 4'h6;
          spoil_pattern = spoil_pattern >> 1;
        end
        if (omf_pattern != '0 &&
            overheads % OH_PER_MULTIFRAME == OH_PER_MULTIFRAME - OH_PER_FRAME) begin
          if (omf_pattern[0])
            block[9] = 1'b0;
          omf_pattern = omf_pattern >> 1;
        end
        if (sf_pattern != '0 && overheads % OH_PER_MULTIFRAME == 0) begin
          if (sf_pattern[0])
            block[12] = 1'b0;
          sf_pattern = sf_pattern >> 1;
        end
        overheads++;
        kept = 1'b1;
      end else begin
        block = data_block(stream_id, position);
        kept  = !mask[calendar][(period_position - 1) % SLOTS];
      end
      position++;
      period_position = (period_position == SLOTS * spacing) ? 0 : period_position + 1;
    endfunction

    function logic [65:0] next_crunched();
      logic [65:0] block;
      bit          kept;
      do
        next_full(block, kept);
      while (!kept);
      return block;
    endfunction

    // Next block as the reconstructor must emit it
    function logic [65:0] next_reconstructed();
      logic [65:0] block;
      bit          kept;
      next_full(block, kept);
      return kept ? block : ERROR_BLOCK;
    endfunction

    // A calendar switch takes effect at the next overhead block, which names it
    function void switch_calendar(bit select);
      next_calendar = select;
    endfunction

    // Spoils the O code of the coming overhead blocks whose bits are set,
    // the first in bit 0, away from multiframe starts
    function void corrupt_overheads(logic [31:0] pattern);
      spoil_pattern = pattern;
    endfunction

    // Clears OMF in the first overhead block of frame 31 of the coming
    // multiframes whose bits are set, the first in bit 0, so that the
    // locator does not take the multiframe start after each for one
    function void clear_omf(logic [7:0] pattern);
      omf_pattern = pattern;
    endfunction

    // Clears SF in the first overhead block of the coming multiframes
    // whose bits are set, the first in bit 0. The block keeps its place
    // and OMF = 0, and the count still names it as the start.
    function void clear_sf(logic [7:0] pattern);
      sf_pattern = pattern;
    endfunction

  endclass

  // ====================================================================
  // Demapper pacing
  // ====================================================================

  class fxr_pacer;

    longint      numerator;
    longint      denominator;
    longint      credit;
    int          pause_left;
    int          burst_left;
    bit          jitter;
    logic [31:0] state;

    function new(logic [31:0] seed);
      state       = seed | 32'h1;
      numerator   = 5;
      denominator = 3;
      credit      = 0;
      pause_left  = 0;
      burst_left  = 0;
      jitter      = 1'b0;
    endfunction

    function logic [31:0] random();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    // Crunched rate from a full rate of 5/3 blocks a cycle, offset in ppm
    function void set_rate(int spacing, int slots, int ppm = 0);
      numerator   = 5 * (longint'(slots) * spacing + 1) * (1_000_000 + ppm);
      denominator = 3 * (longint'(SLOTS) * spacing + 1) * 1_000_000;
      credit      = 0;
    endfunction

    // Blocks delivered this cycle, 0 to 2. A pause holds blocks back and
    // a burst sends them early; the schedule itself runs on, so that the
    // demapper catches up after a pause and idles after a burst.
    function int next();
      int count;
      credit += numerator;
      if (pause_left > 0) begin
        pause_left--;
        return 0;
      end
      if (burst_left > 0) begin
        burst_left--;
        credit -= 2 * denominator;
        return 2;
      end
      if (credit >= 2 * denominator)
        count = 2;
      else if (credit >= denominator)
        count = 1;
      else
        count = 0;
      if (jitter && count > 0 && credit < 3 * denominator && random() % 8 == 0)
        count--;
      credit -= count * denominator;
      return count;
    endfunction

  endclass

  // ====================================================================
  // Expected reconstructed stream
  // ====================================================================

  // Holds the crunched blocks sent and not yet emitted, and predicts each
  // output position from a multiframe start on: overhead positions and
  // available slots take the next crunched block, unavailable slots the
  // error block.
  class fxr_reconstruction;

    int          stream_id;
    int          spacing;
    logic [19:0] mask [2];
    bit          active;

    logic [65:0] buffered [$];
    longint      pushed;
    int          unsynced_depth;

    bit          synced;
    bit          ended;
    int          period_position;
    longint      matched;
    int          misplaced;

    bit          switch_pending;
    bit          switch_to;
    longint      switch_matched;
    int          parity_allowance;
    int          parity_seen;

    function new(int stream_id, int spacing, logic [19:0] mask_a, logic [19:0] mask_b);
      this.stream_id   = stream_id;
      this.spacing     = spacing;
      this.mask[0]     = mask_a;
      this.mask[1]     = mask_b;
      active           = 1'b0;
      pushed           = 0;
      unsynced_depth   = 4096;
      synced           = 1'b0;
      ended            = 1'b0;
      period_position  = 0;
      matched          = 0;
      misplaced        = 0;
      switch_pending   = 1'b0;
      parity_allowance = 0;
      parity_seen      = 0;
    endfunction

    function void push(logic [65:0] block);
      buffered.push_back(block);
      pushed++;
      if (!synced && buffered.size() > unsynced_depth)
        void'(buffered.pop_front());
    endfunction

    // Blocks sent before a return to IDLE may never be emitted
    function void discard_until(longint mark);
      while (buffered.size() > 0 && pushed - buffered.size() < mark)
        void'(buffered.pop_front());
    endfunction

    function void unsync();
      synced = 1'b0;
      ended  = 1'b0;
      while (buffered.size() > unsynced_depth)
        void'(buffered.pop_front());
    endfunction

    // Starts the expected stream at a multiframe start that has not yet
    // been emitted.
    function string sync(logic [65:0] block);
      if (!starts_multiframe(block))
        return $sformatf("%s does not start a multiframe", describe(block));
      if (block[63:60] !== 4'(stream_id))
        return $sformatf("%s belongs to another instance", describe(block));
      foreach (buffered[i]) begin
        if (buffered[i] === block) begin
          repeat (i)
            void'(buffered.pop_front());
          synced          = 1'b1;
          ended           = 1'b0;
          period_position = 0;
          return "";
        end
      end
      return $sformatf("%s is stale, repeated or was never sent", describe(block));
    endfunction

    // Expected block at the next position under one mask select
    function void predict(bit select, output logic [65:0] expected, output bit takes,
                          output bit start);
      start = 1'b0;
      if (period_position == 0)
        takes = 1'b1;
      else
        takes = !mask[select][(period_position - 1) % SLOTS];
      if (!takes) begin
        expected = ERROR_BLOCK;
      end else if (buffered.size() == 0) begin
        expected = 'x;
      end else begin
        expected = buffered[0];
        if (period_position == 0) begin
          if (is_overhead(expected))
            start = starts_multiframe(expected);
          else
            expected = ERROR_BLOCK;
        end
      end
    endfunction

    // Compares one output block and its multiframe start flag, and steps on
    function string check(logic [65:0] actual, bit flag);
      logic [65:0] expected;
      logic [65:0] alternative;
      bit          takes;
      bit          alternative_takes;
      bit          start;
      bit          alternative_start;
      bit          misplaced;
      string       message;

      if (ended)
        return "";
      if (!synced)
        return "output compared before a multiframe start";

      predict(active, expected, takes, start);

      // Mask select change: taken at the first position where the masks
      // differ and the output follows the new one
      if (switch_pending) begin
        predict(switch_to, alternative, alternative_takes, alternative_start);
        if (takes != alternative_takes && actual === alternative) begin
          active         = switch_to;
          switch_pending = 1'b0;
          switch_matched = matched;
          expected       = alternative;
          takes          = alternative_takes;
          start          = alternative_start;
        end
      end

      if (takes && buffered.size() == 0)
        return $sformatf("%s emitted ahead of the input", describe(actual));

      if (actual !== expected) begin
        if (takes && actual === ERROR_BLOCK && parity_allowance > 0) begin
          parity_allowance--;
          parity_seen++;
        end else begin
          message = $sformatf("position %0d after %0d matched: %s, expected %s",
                              period_position, matched, describe(actual), describe(expected));
          return message;
        end
      end

      if (flag !== start)
        return $sformatf("position %0d: multiframe start flag %0d, expected %0d",
                         period_position, flag, start);

      if (takes) begin
        misplaced = period_position == 0 && !is_overhead(buffered[0]);
        void'(buffered.pop_front());
        if (misplaced) begin
          ended = 1'b1;
          this.misplaced++;
        end
      end
      period_position = (period_position == SLOTS * spacing) ? 0 : period_position + 1;
      matched++;
      return "";
    endfunction

    function void expect_switch(bit select);
      switch_pending = 1'b1;
      switch_to      = select;
    endfunction

  endclass

  // ====================================================================
  // Model self-test
  // ====================================================================

  // Crunching then reconstructing must give the full-rate stream with
  // error blocks in the unavailable slots, and the comparison must catch
  // a repeated, a skipped and a stale block.
  function automatic int self_test();
    int                spacings [3] = '{1, 3, 1};
    logic [19:0]       masks    [5] = '{20'h00000, 20'hAAAAA, 20'hFFF7F, 20'hFFFFF, 20'h00810};
    int                failures;
    fxr_stream         source;
    fxr_stream         reference;
    fxr_reconstruction recon;
    logic [65:0]       block;
    logic [65:0]       first_start;
    string             message;
    int                crunched;

    failures = 0;

    if (rate_word(1, 20) !== RATE_NOMINAL) begin
      $display("model: rate word %h at k = 20", rate_word(1, 20));
      failures++;
    end
    if (!centre_fails(2, 0) || centre_fails(1, 0) || centre_fails(1023, 1)) begin
      $display("model: centring bound");
      failures++;
    end

    foreach (masks[m]) begin
      foreach (spacings[s]) begin
        source    = new(m % 4, spacings[s], masks[m], masks[m], 250);
        reference = new(m % 4, spacings[s], masks[m], masks[m], 250);
        recon     = new(m % 4, spacings[s], masks[m], masks[m]);

        // Crunched period length
        crunched = 0;
        void'(source.next_crunched());
        while (!is_overhead(source.next_crunched()))
          crunched++;
        if (crunched != available_slots(masks[m]) * spacings[s]) begin
          $display("model: crunched period %0d at mask %h", crunched + 1, masks[m]);
          failures++;
        end
        source = new(m % 4, spacings[s], masks[m], masks[m], 250);

        repeat ((available_slots(masks[m]) * spacings[s] + 1) * 40)
          recon.push(source.next_crunched());
        do
          block = reference.next_reconstructed();
        while (!starts_multiframe(block));
        first_start = block;
        message = recon.sync(block);
        if (message == "")
          message = recon.check(block, 1'b1);
        for (int i = 0; i < (SLOTS * spacings[s] + 1) * 30 && message == ""; i++) begin
          block    = reference.next_reconstructed();
          message  = recon.check(block, starts_multiframe(block));
        end
        if (message != "") begin
          $display("model: mask %h spacing %0d: %s", masks[m], spacings[s], message);
          failures++;
        end

        // Faults the comparison must see
        source    = new(m % 4, spacings[s], masks[m], masks[m], 250);
        reference = new(m % 4, spacings[s], masks[m], masks[m], 250);
        recon     = new(m % 4, spacings[s], masks[m], masks[m]);
        repeat ((available_slots(masks[m]) * spacings[s] + 1) * 40)
          recon.push(source.next_crunched());
        do
          block = reference.next_reconstructed();
        while (!starts_multiframe(block));
        void'(recon.sync(block));
        void'(recon.check(block, 1'b1));
        if (recon.check(block, 1'b1) == "") begin
          $display("model: repeated block passed at mask %h", masks[m]);
          failures++;
        end
        void'(reference.next_reconstructed());
        message = "";
        for (int i = 0; i < (SLOTS * spacings[s] + 1) * 2 && message == ""; i++) begin
          block   = reference.next_reconstructed();
          message = recon.check(block, starts_multiframe(block));
        end
        if (message == "") begin
          $display("model: skipped block passed at mask %h", masks[m]);
          failures++;
        end
        recon.unsync();
        if (recon.sync(first_start) == "") begin
          $display("model: stale multiframe start passed at mask %h", masks[m]);
          failures++;
        end
      end
    end
    return failures;
  endfunction

endpackage
