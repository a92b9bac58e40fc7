// Coalescing engine testbench

`timescale 1ns/1ps

module rsc_tb;

  import rsc_pkg::*;
  import rsc_slice_pkg::*;
  import rsc_model_pkg::*;

  localparam realtime REF_PERIOD_NS = 10.0;
  localparam realtime REF_PHASE_NS = 3.217;
  localparam realtime WATCHDOG_NS = 60000.0;
  localparam realtime BLOCK_MARGIN_NS = 70.0;

  localparam logic [7:0] ACK = 8'h10;
  localparam logic [7:0] PSH = 8'h08;
  localparam logic [7:0] FIN = 8'h01;
  localparam logic [7:0] SYN = 8'h02;
  localparam logic [7:0] RST = 8'h04;
  localparam logic [7:0] URG = 8'h20;
  localparam logic [7:0] ECE = 8'h40;
  localparam logic [7:0] CWR = 8'h80;

  // Design ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ref_clk = 1'b0;
  logic         ref_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [127:0] in_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [127:0] out_data;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  rsc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ref_clk(ref_clk),
    .ref_rst_n(ref_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  real        period_ns = 1.149;
  string      test_name = "workload";
  int         seed = 1;
  rsc_model   model;
  rsc_random  rng;
  rsc_random  ready_rng;

  // Monitor state
  longint     cycle = 0;
  int         errors = 0;
  int         accepted_count = 0;
  int         record_count = 0;
  longint     last_in_cycle = 0;
  int         reset_edges = 0;
  int         release_edges = 0;
  bit         waiting_ready = 1'b0;
  bit         judging = 1'b0;
  bit         hold_valid = 1'b0;
  logic [127:0] hold_data = '0;
  bit         check_deadlines = 1'b0;
  bit         trace = 1'b0;
  bit         quiet_window = 1'b0;
  int         last_latency = -1;
  int         in_ready_low_cycles = 0;
  int         out_stall_cycles = 0;

  // Core reset as the ports see it: both fall on the third rising edge after rst_n falls, and the records taken
  // until then are dropped
  localparam int RESET_PORT_EDGES = 3;
  bit         ready_before_reset = 1'b0;
  bit         valid_before_reset = 1'b0;
  int         reset_ready_edges = 0;
  int         reset_valid_edges = 0;
  int         reset_words = 0;
  logic [127:0] reset_records [$];
  bit         dropped_handle [logic [39:0]];

  // Port changes against the rising edges of clk
  realtime    last_rise_ns = 0;
  bit         edge_judged = 1'b0;
  int         ready_changes = 0;
  int         valid_changes = 0;

  // Handle ledger
  int         handle_owner [logic [39:0]];
  bit         handle_issued [logic [39:0]];
  int         handles_matched = 0;

  // Words of watched flows
  bit           watched [FLOWS];
  logic [127:0] seen [FLOWS][$];
  int           seen_position [FLOWS];
  realtime      seen_ns [FLOWS];
  int           out_words = 0;
  segment_t     last_segment;

  // Stimulus state
  bit         abort_send = 1'b0;
  int         next_tag = 0;
  int         ready_mode = 4;
  int         ready_percent = 50;
  int         burst_left = 0;
  bit         burst_on = 1'b0;
  logic [31:0] next_seq [FLOWS];

  // Reference-domain tracker
  bit         ref_running = 1'b0;
  int         ref_count = 0;
  bit         nominal_waiting = 1'b0;
  realtime    last_nominal_ns = 0;
  realtime    next_early_ns = 1.0e12;
  int         ticks_seen = 0;
  int         ticks_since_release = 0;

  // Root clock gates, counted by the probe that make check-root-gate binds to the kit's clock-gate cell
  localparam int ROOT_STOP_CYCLES = 4;
  int         gate_cells = 0;
  int         root_gates [SLICES];
  longint     root_edges [SLICES];

  function automatic void error(string message);
    errors += 1;
    if (errors <= 40) begin
      $display("MISMATCH %s cycle %0d (%0.3f ns): %s", test_name, cycle, $realtime, message);
    end
  endfunction

  function automatic void progress(string message);
    $display("[%s %0.1f ns] %s", test_name, $realtime, message);
  endfunction

  // Clocks
  task automatic run_clock();
    int period_ps;
    int high_ps;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      last_rise_ns = $realtime;
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  endtask

  task automatic run_ref_clock();
    #(REF_PHASE_NS);
    forever begin
      ref_clk = 1'b1;
      #(REF_PERIOD_NS / 2.0);
      ref_clk = 1'b0;
      #(REF_PERIOD_NS / 2.0);
    end
  endtask

  // Track tick timing from ref_clk: a tick may reach the slices from count 97 and surely has 5 counts after 100
  always @(posedge ref_clk) begin
    if (ref_running && model != null) begin
      ref_count += 1;
      if (ref_count == 97) begin
        model.tick_window_end_ns = $realtime + 8.0 * REF_PERIOD_NS;
        model.early_tick();
      end
      if (ref_count == 100) begin
        ref_count = 0;
        last_nominal_ns = $realtime;
        nominal_waiting = 1'b1;
        ticks_seen += 1;
        ticks_since_release += 1;
      end
      if (ref_count == 5 && nominal_waiting) begin
        model.late_tick($realtime, last_nominal_ns, period_ns);
        nominal_waiting = 1'b0;
      end
      next_early_ns = $realtime + REF_PERIOD_NS * real'(ref_count < 97 ? 97 - ref_count : 197 - ref_count);
    end
  end

  // Clearing the toggle may give one tick as the reset is asserted, which can make flows due at once
  task automatic ref_reset_assert();
    ref_rst_n = 1'b0;
    ref_running = 1'b0;
    nominal_waiting = 1'b0;
    next_early_ns = 1.0e12;
    model.tick_window_end_ns = $realtime + 8.0 * REF_PERIOD_NS;
    model.early_tick();
  endtask

  task automatic ref_reset_release();
    ref_rst_n = 1'b1;
    ref_count = 0;
    ticks_since_release = 0;
    ref_running = 1'b1;
    next_early_ns = $realtime + 96.0 * REF_PERIOD_NS;
  endtask

  // The first tick after a core reset may come at once
  task automatic core_reset_release();
    rst_n = 1'b1;
    model.tick_window_end_ns = $realtime + 8.0 * REF_PERIOD_NS;
  endtask

  // Drive out_ready
  always @(negedge clk) begin
    case (ready_mode)
      0: out_ready = 1'b1;
      1: out_ready = ready_rng.chance(ready_percent, 100);
      2: out_ready = !out_ready;
      3: begin
        if (burst_left == 0) begin
          burst_on = !burst_on;
          burst_left = ready_rng.range(1, burst_on ? 24 : 40);
        end
        burst_left -= 1;
        out_ready = burst_on;
      end
      default: out_ready = 1'b0;
    endcase
  end

  // Monitor: every value is sampled as it was before the edge
  always @(posedge clk) begin
    expect_t matched;
    string message;
    cycle += 1;

    // Core reset
    if (!rst_n) begin
      reset_edges += 1;
      release_edges = 0;
      if (reset_edges == RESET_PORT_EDGES + 1) judging = 1'b1;
      if (reset_edges == 1) begin
        reset_ready_edges = 0;
        reset_valid_edges = 0;
        reset_words = 0;
        reset_records.delete();
      end
      if (reset_edges <= RESET_PORT_EDGES) begin
        if (in_ready === 1'b1) reset_ready_edges += 1;
        if (out_valid === 1'b1) reset_valid_edges += 1;
      end else if (judging) begin
        if (in_ready !== 1'b0) error("in_ready high during core reset, past the third edge after rst_n fell");
        if (out_valid !== 1'b0) error("out_valid high during core reset, past the third edge after rst_n fell");
      end
      waiting_ready = 1'b1;
    end else begin
      reset_edges = 0;
      if (waiting_ready) begin
        release_edges += 1;
        if (in_ready === 1'b1) begin
          waiting_ready = 1'b0;
          progress($sformatf("in_ready rose %0d edges after the core reset", release_edges - 1));
        end else if (release_edges >= 10) begin
          error("in_ready did not rise within 8 cycles of the core reset");
          waiting_ready = 1'b0;
        end
      end
    end

    // Ingress transfer
    if (in_valid && in_ready) begin
      accepted_count += 1;
      last_in_cycle = cycle;
      if (judging && !rst_n) begin
        // Taken after rst_n fell, so dropped with everything else in flight
        if (trace) $display("IN  dropped cycle %0d: %h", cycle, in_data);
        reset_records.push_back(in_data);
        if (in_data[REC_TYPE_HI:REC_TYPE_LO] == RECORD_SEGMENT) begin
          dropped_handle[in_data[REC_HANDLE_HI:REC_HANDLE_LO]] = 1'b1;
        end
      end else if (rst_n && judging) begin
        if (trace) $display("IN  %0d cycle %0d: %h", record_count, cycle, in_data);
        model.record(in_data, record_count, cycle, $realtime);
        if (in_data[REC_TYPE_HI:REC_TYPE_LO] == RECORD_SEGMENT) begin
          if (handle_owner.exists(in_data[REC_HANDLE_HI:REC_HANDLE_LO])) begin
            error($sformatf("test: handle %h sent twice", in_data[REC_HANDLE_HI:REC_HANDLE_LO]));
          end
          handle_owner[in_data[REC_HANDLE_HI:REC_HANDLE_LO]] = record_count;
        end
        record_count += 1;
      end
    end
    if (judging && rst_n && !in_ready) in_ready_low_cycles += 1;

    // Output transfer; words that leave before out_valid falls in a core reset are judged like any other
    if (judging && (rst_n || reset_edges <= RESET_PORT_EDGES) && out_valid && out_ready) begin
      if (trace) $display("OUT cycle %0d: %s", cycle, word_text(out_data));
      if (!rst_n) reset_words += 1;
      if (out_data[WORD_KIND_HI:WORD_KIND_LO] == WORD_SEGMENT) begin
        if (dropped_handle.exists(out_data[WORD_HANDLE_HI:WORD_HANDLE_LO])) begin
          error($sformatf("word of a record taken after rst_n fell: %s", word_text(out_data)));
        end else if (!handle_owner.exists(out_data[WORD_HANDLE_HI:WORD_HANDLE_LO])) begin
          error($sformatf("handle of no outstanding segment record (lost elsewhere or given twice): %s",
                          word_text(out_data)));
        end else begin
          handle_owner.delete(out_data[WORD_HANDLE_HI:WORD_HANDLE_LO]);
          handles_matched += 1;
        end
      end
      if (out_data[WORD_KIND_HI:WORD_KIND_LO] != WORD_READ && watched[out_data[WORD_FLOW_HI:WORD_FLOW_LO]]) begin
        seen[out_data[WORD_FLOW_HI:WORD_FLOW_LO]].push_back(out_data);
        seen_position[out_data[WORD_FLOW_HI:WORD_FLOW_LO]] = out_words;
        seen_ns[out_data[WORD_FLOW_HI:WORD_FLOW_LO]] = $realtime;
      end
      out_words += 1;
      message = model.take(out_data, matched);
      if (message != "") begin
        error(message);
      end else if (matched.record >= 0) begin
        last_latency = int'(cycle - matched.cycle);
      end
      if (quiet_window) error($sformatf("word in the idle window: %s", word_text(out_data)));
    end
    if (judging && rst_n && out_valid && !out_ready) begin
      out_stall_cycles += 1;
      model.stalls += 1;
    end

    // Output held under back-pressure, until the edge at which a core reset may drop it
    if (judging && hold_valid) begin
      if (out_valid !== 1'b1) error("out_valid fell while out_ready was low");
      else if (out_data !== hold_data) error($sformatf("out_data changed while out_ready was low: %s then %s",
                                                       word_text(hold_data), word_text(out_data)));
    end
    hold_valid = (rst_n || reset_edges < RESET_PORT_EDGES) && out_valid && !out_ready;
    hold_data = out_data;

    // Clear the model once no word of the old state can leave
    if (!rst_n && reset_edges == RESET_PORT_EDGES) begin
      model.core_reset();
      handle_owner.delete();
      foreach (watched[f]) seen[f].delete();
    end

    // Timeout deadlines
    if (check_deadlines && judging && rst_n && cycle % 16 == 0) begin
      message = model.missed_deadline($realtime);
      if (message != "") error(message);
    end
  end

  // Port changes away from a rising edge of clk, as rst_n falls for example
  always @(in_ready) begin
    if (edge_judged) begin
      ready_changes += 1;
      if ($realtime > last_rise_ns + 0.0005) begin
        error($sformatf("in_ready went to %b %0.3f ns after a rising edge of clk", in_ready, $realtime - last_rise_ns));
      end
    end
  end

  always @(out_valid) begin
    if (edge_judged) begin
      valid_changes += 1;
      if ($realtime > last_rise_ns + 0.0005) begin
        error($sformatf("out_valid went to %b %0.3f ns after a rising edge of clk", out_valid,
                        $realtime - last_rise_ns));
      end
    end
  end

  // Stimulus primitives, each entered just after a falling edge; ignored record bits are random
  function automatic logic [127:0] filler();
    return rng.word128();
  endfunction

  // Redraw a handle that was used before in the run, so that the ledger can tell every segment apart
  function automatic logic [39:0] new_handle();
    logic [39:0] h;
    do h = {rng.word32(), rng.word32()[7:0]}; while (handle_issued.exists(h));
    handle_issued[h] = 1'b1;
    return h;
  endfunction

  task automatic send(logic [127:0] r);
    int taken_before;
    in_valid = 1'b1;
    in_data = r;
    taken_before = accepted_count;
    do @(negedge clk); while (accepted_count == taken_before && !abort_send);
    in_valid = 1'b0;
    in_data = filler();
  endtask

  // Offer a record for a while, and withdraw it if it is not taken
  task automatic try_send(logic [127:0] r, int max_wait, output bit taken);
    int taken_before;
    int waited;
    in_valid = 1'b1;
    in_data = r;
    taken_before = accepted_count;
    waited = 0;
    do begin
      @(negedge clk);
      waited += 1;
    end while (accepted_count == taken_before && waited < max_wait);
    taken = accepted_count != taken_before;
    in_valid = 1'b0;
    in_data = filler();
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_data = filler();
    end
  endtask

  task automatic seg(int flow, logic [31:0] seq, int length, logic [7:0] flags = ACK);
    last_segment.seq = seq;
    last_segment.length = 16'(length);
    last_segment.handle = new_handle();
    last_segment.flags = flags;
    send(segment_record(9'(flow), seq, 16'(length), last_segment.handle, flags, filler()));
  endtask

  task automatic set_policy(int flow, bit enable, int timeout, int limit);
    send(write_record(16'(flow), policy_word(enable, timeout, limit), filler()));
  endtask

  task automatic flush_flow(int flow);
    send(write_record(ADDR_FLUSH, 32'(flow), filler()));
  endtask

  task automatic read_register(logic [15:0] address);
    send(read_record(address, 8'(next_tag), filler()));
    next_tag += 1;
  endtask

  task automatic read_slices();
    for (int k = 0; k < SLICES; k++) begin
      read_register(ADDR_SLICE_BASE + 16'(16 * k));
      read_register(ADDR_SLICE_BASE + 16'(16 * k + 1));
      read_register(ADDR_SLICE_BASE + 16'(16 * k + 2));
    end
  endtask

  function automatic bit flow_blocked(int flow);
    return model.blocked(flow, $realtime, next_early_ns, BLOCK_MARGIN_NS);
  endfunction

  // Wait until no timeout flush of the flow can be under way
  task automatic wait_unblocked(int flow);
    while (flow_blocked(flow)) idle(1);
  endtask

  // Wait until the words of the flow's timeout flush have been seen
  task automatic wait_flushed(int flow);
    int waited;
    waited = 0;
    while (model.pending[flow] && waited < 4000) begin
      idle(1);
      waited += 1;
    end
    if (model.pending[flow]) error($sformatf("flow %0d: timeout words still outstanding after 4000 cycles", flow));
  endtask

  task automatic drain(int max_cycles, string what);
    int waited;
    waited = 0;
    ready_mode = 0;
    while (model.outstanding() > 0 && waited < max_cycles) begin
      idle(1);
      waited += 1;
    end
    if (model.outstanding() > 0) begin
      error($sformatf("%s: %0d words still missing after %0d cycles", what, model.outstanding(), max_cycles));
      model.report_outstanding(20);
    end else begin
      // Outcomes whose words never came are settled now
      idle(20);
      model.prune(cycle - 40);
    end
  endtask

  task automatic flush_all_flows();
    for (int f = 0; f < FLOWS; f++) begin
      if (model.busy(f) && !model.pending[f]) begin
        wait_unblocked(f);
        if (model.busy(f)) flush_flow(f);
      end
    end
  endtask

  task automatic wait_timeouts(realtime max_ns, string what);
    realtime until_ns;
    bit busy;
    until_ns = $realtime + max_ns;
    do begin
      idle(8);
      busy = 1'b0;
      for (int f = 0; f < FLOWS; f++) begin
        if (model.timed[f] && model.timeout[f] < 255) busy = 1'b1;
      end
    end while (busy && $realtime < until_ns);
    if (busy) error($sformatf("%s: timeout flushes still outstanding after %0.0f ns", what, max_ns));
  endtask

  // Give both resets a falling edge before the first clock edge, so that the asynchronous reset synchronizers act
  // at once from any starting state
  task automatic power_on();
    rst_n = 1'b1;
    ref_rst_n = 1'b1;
    #(0.1);
    rst_n = 1'b0;
    ref_rst_n = 1'b0;
    ready_mode = 4;
    #(203.2);
    ref_reset_release();
    repeat (20) @(negedge clk);
    #(period_ns * 0.37);
    core_reset_release();
    ready_mode = 0;
    @(negedge clk);
    while (!in_ready) @(negedge clk);
    edge_judged = 1'b1;
    progress("engine out of reset");
  endtask

  // End every run the same way: flush, read the slice registers, drain, judge
  task automatic finish_run();
    ready_mode = 0;
    check_deadlines = 1'b0;
    abort_send = 1'b0;
    flush_all_flows();
    drain(6000, "flush at the end");
    for (int k = 0; k < SLICES; k++) begin
      if (model.free_references(k) != REFERENCES) error($sformatf("model holds references of slice %0d", k));
    end
    read_slices();
    read_register(ADDR_ID);
    drain(2000, "final register reads");
    idle(50);
    if (model.conflicts > 0) error($sformatf("the stimulus made %0d ambiguous cases", model.conflicts));
    if (handle_owner.size() > 0) begin
      logic [39:0] h;
      void'(handle_owner.first(h));
      error($sformatf("%0d segment records never left as a word, the first with handle %h (record %0d)",
                      handle_owner.size(), h, handle_owner[h]));
    end
    progress($sformatf("handle ledger: %0d segment words, each with the handle of its own record", handles_matched));
    progress($sformatf("records %0d, words %0d (segment words %0d), ticks %0d, in_ready low %0d cycles, stalls %0d",
                       record_count, model.words_out, model.segment_words_out, ticks_seen, in_ready_low_cycles,
                       out_stall_cycles));
    progress($sformatf("holds %0d, holds with either outcome %0d, certain resource flushes %0d, most states of a flow %0d",
                       model.holds_taken, model.either_holds, model.resource_taken, model.most_worlds));
    progress($sformatf("pure acknowledgements %0d, records that met their flow's timeout flush %0d", model.pure_acks,
                       model.timeout_races));
    progress($sformatf("port changes: in_ready %0d, out_valid %0d, each judged against the rising edges of clk",
                       ready_changes, valid_changes));
    for (int c = 1; c < 8; c++) begin
      progress($sformatf("cause %-8s closes %0d, words %0d, close words %0d", cause_name(3'(c)),
                         model.closes_by_cause[c], model.words_by_cause[c], model.close_words_by_cause[c]));
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Segment generation from the flow's state in the model
  function automatic logic [31:0] held_end(int flow);
    int last;
    last = model.state(flow).held.size() - 1;
    if (last < 0) return model.state(flow).expected;
    return model.state(flow).held[last].seq + 32'(model.state(flow).held[last].length);
  endfunction

  // One segment of a random kind; weights are in percent
  task automatic random_segment(int flow, int hold_pct, int behind_pct, int overlap_pct, int beyond_pct,
                                int odd_pct);
    logic [31:0] e;
    logic [31:0] s;
    logic [7:0] flags;
    int length;
    int pick;
    int gap;
    segment_t h;
    flags = ACK | (rng.chance(1, 8) ? PSH : 8'h0) | (rng.chance(1, 60) ? FIN : 8'h0)
                | (rng.chance(1, 20) ? ECE : 8'h0) | (rng.chance(1, 20) ? CWR : 8'h0);
    length = rng.range(1, 1460);
    if (rng.chance(odd_pct, 100)) begin
      case (rng.range(0, 3))
        0: flags |= SYN;
        1: flags |= RST;
        2: flags |= URG;
        default: length = 0;
      endcase
    end
    if (!model.state(flow).has_expected) begin
      s = rng.chance(1, 2) ? rng.word32() : next_seq[flow];
    end else begin
      e = model.state(flow).expected;
      pick = rng.range(0, 99);
      if (pick < hold_pct && model.state(flow).held.size() < SLOTS) begin
        s = held_end(flow) + 32'(rng.range(1, 700));
        if ((s - e) + 32'(length) >= 32'(WINDOW)) s = e;
      end else if (pick < hold_pct + behind_pct) begin
        s = e - 32'(rng.range(1, 3000));
      end else if (pick < hold_pct + behind_pct + overlap_pct && model.state(flow).held.size() > 0) begin
        h = model.state(flow).held[rng.range(0, model.state(flow).held.size() - 1)];
        s = h.seq + 32'(rng.range(0, int'(h.length) - 1));
      end else if (pick < hold_pct + behind_pct + overlap_pct + beyond_pct) begin
        s = e + 32'(WINDOW) - 32'(rng.range(0, length > 0 ? length - 1 : 0));
      end else begin
        s = e;
        if (model.state(flow).held.size() > 0) begin
          gap = int'(model.state(flow).held[0].seq - e);
          if (length > gap || rng.chance(1, 2)) length = gap;
          if (length > 32768) length = 1460;
        end
      end
    end
    next_seq[flow] = s + 32'(length);
    seg(flow, s, length, flags);
  endtask

  function automatic string text_if(bit condition, string when_set, string when_clear);
    return condition ? when_set : when_clear;
  endfunction

  // Directed checks against word lists written from the flow rules
  task automatic watch(int flow);
    watched[flow] = 1'b1;
    seen[flow].delete();
  endtask

  function automatic logic [33:0] totals(int segments, int bytes);
    logic [33:0] info;
    info[INFO_SEGMENTS_HI:INFO_SEGMENTS_LO] = 17'(segments);
    info[INFO_BYTES_HI:INFO_BYTES_LO] = 17'(bytes);
    return info;
  endfunction

  function automatic logic [127:0] opening(int flow, segment_t s, bit last = 1'b0, logic [2:0] cause = CAUSE_NONE);
    return segment_word(1'b1, last, 1'b0, cause, {2'b00, s.seq}, 9'(flow), s);
  endfunction

  function automatic logic [127:0] joining(int flow, segment_t s, bit last = 1'b0, logic [2:0] cause = CAUSE_NONE,
                                           logic [33:0] info = '0);
    return segment_word(1'b0, last, 1'b0, cause, info, 9'(flow), s);
  endfunction

  function automatic logic [127:0] passing(int flow, segment_t s, logic [2:0] cause, bit last = 1'b0,
                                           logic [33:0] info = '0);
    return segment_word(1'b0, last, 1'b1, cause, info, 9'(flow), s);
  endfunction

  // Compare after the flow's words have drained, then stop watching it
  task automatic expect_words(string what, int flow, logic [127:0] words [$]);
    int count;
    count = seen[flow].size() > words.size() ? seen[flow].size() : words.size();
    for (int i = 0; i < count; i++) begin
      if (i >= seen[flow].size()) begin
        error($sformatf("%s: word %0d missing, expected %s", what, i, word_text(words[i])));
        break;
      end else if (i >= words.size()) begin
        error($sformatf("%s: extra word %0d: %s", what, i, word_text(seen[flow][i])));
        break;
      end else if (seen[flow][i] !== words[i]) begin
        error($sformatf("%s: word %0d expected %s | seen %s", what, i, word_text(words[i]),
                        word_text(seen[flow][i])));
        break;
      end
    end
    progress($sformatf("%s: flow %0d gave %0d words, %0d specified", what, flow, seen[flow].size(), words.size()));
    watched[flow] = 1'b0;
    seen[flow].delete();
  endtask

  // ------------------------------------------------------------------
  // Uncontended latency of in-order segments
  task automatic test_latency();
    int worst;
    int flows [4] = '{4, 1, 2, 3};
    worst = 0;
    foreach (flows[i]) set_policy(flows[i], 1'b1, 255, 65535);
    idle(40);
    foreach (flows[i]) begin
      for (int n = 0; n < 4; n++) begin
        idle(30);
        last_latency = -1;
        seg(flows[i], 32'h1000_0000 + 32'(n * 200), 200, n == 3 ? (ACK | PSH) : ACK);
        drain(200, "latency sample");
        idle(2);
        progress($sformatf("flow %0d in-order segment %0d: %0d cycles", flows[i], n, last_latency));
        if (last_latency < 0) error("no latency sample");
        if (last_latency > worst) worst = last_latency;
      end
    end
    $display("FIGURE inorder_latency_cycles %0d", worst);
    if (worst > 13) error($sformatf("in-order latency %0d cycles exceeds 13", worst));

    // Pass-through and read latency, for information
    idle(30);
    seg(9, 32'h55, 100);
    drain(200, "pass sample");
    progress($sformatf("pass-through segment of an unwritten flow: %0d cycles", last_latency));
    idle(30);
    read_register(ADDR_SLICE_BASE + 16'h12);
    drain(200, "read sample");
    progress($sformatf("slice register read: %0d cycles", last_latency));
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Sustained workload: long aggregates, then PSH on every segment
  typedef struct {
    int flow;
    logic [31:0] seq;
    int length;
    logic [7:0] flags;
    int due;
  } deferred_t;

  task automatic workload_phase(int records, bit push_every, int flow_count, output real rate);
    deferred_t deferred [$];
    deferred_t d;
    bit waiting [FLOWS];
    longint first_cycle;
    int f;
    int length;
    logic [7:0] flags;
    foreach (waiting[i]) waiting[i] = 1'b0;
    first_cycle = -1;
    for (int n = 0; n < records; n++) begin
      if (deferred.size() > 0 && deferred[0].due <= n) begin
        d = deferred.pop_front();
        waiting[d.flow] = 1'b0;
        seg(d.flow, d.seq, d.length, d.flags);
      end else begin
        f = rng.range(0, flow_count - 1);
        length = rng.range(64, 1460);
        flags = push_every ? (ACK | PSH) : (ACK | (rng.chance(1, 300) ? PSH : 8'h0));
        if (!push_every && !waiting[f] && model.state(f).has_expected && rng.chance(1, 10)) begin
          // Defer this segment by 1 to 3 records so that the next one is held
          d.flow = f;
          d.seq = next_seq[f];
          d.length = length;
          d.flags = flags;
          d.due = n + rng.range(1, 3);
          deferred.push_back(d);
          waiting[f] = 1'b1;
          next_seq[f] += 32'(length);
          length = rng.range(64, 1460);
        end
        seg(f, next_seq[f], length, flags);
        next_seq[f] += 32'(length);
      end
      if (first_cycle < 0) first_cycle = last_in_cycle;
    end
    while (deferred.size() > 0) begin
      d = deferred.pop_front();
      seg(d.flow, d.seq, d.length, d.flags);
      records += 1;
    end
    rate = real'(records) / real'(last_in_cycle - first_cycle + 1);
  endtask

  task automatic test_workload();
    real rate_long;
    real rate_push;
    int flow_count;
    flow_count = 192;
    for (int f = 0; f < flow_count; f++) begin
      set_policy(f, 1'b1, 255, f % 3 == 0 ? 65535 : (f % 3 == 1 ? 32768 : 16384));
      next_seq[f] = rng.word32();
    end
    idle(40);
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    workload_phase(9000, 1'b0, flow_count, rate_long);
    progress($sformatf("long aggregates: %0.4f segments per cycle", rate_long));
    workload_phase(5000, 1'b1, flow_count, rate_push);
    progress($sformatf("PSH on every segment: %0.4f segments per cycle", rate_push));
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE segments_per_cycle %0.4f", rate_long < rate_push ? rate_long : rate_push);
    if (rate_long < 1.0 || rate_push < 1.0) error("the engine took less than one segment per cycle");
    drain(3000, "workload drain");
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Reordering, hole fills at distances 1 to 3, PSH/FIN on held segments, sequence wrap
  task automatic spacer(int kind, int flow, int count);
    for (int n = 0; n < count; n++) begin
      case (kind)
        0: idle(1);
        1: seg(flow + 4 * 64, next_seq[flow + 4 * 64], 100);
        default: seg((flow + 1) % 4 + 4 * 100, next_seq[(flow + 1) % 4 + 4 * 100], 100);
      endcase
      if (kind == 1) next_seq[flow + 4 * 64] += 100;
      if (kind > 1) next_seq[(flow + 1) % 4 + 4 * 100] += 100;
    end
  endtask

  // Eight held segments: a hole, a run of the given length, a second hole, then the rest. The first fill releases
  // the run and shifts the rest down by that many slots, and the second fill releases the rest, which joins only
  // where every shifted slot kept its exact position. The last slot starts at the given 16-bit pattern.
  task automatic shifted_release(int f, int run, logic [15:0] last_start);
    int lengths [SLOTS];
    int gap;
    int first_length;
    int offset [SLOTS];
    int total;
    logic [31:0] e;
    first_length = rng.range(1, 1460);
    gap = rng.range(1, 1460);
    total = first_length;
    for (int i = 0; i < SLOTS; i++) begin
      lengths[i] = rng.range(1, 1460);
      if (i == run) total += gap;
      offset[i] = total;
      total += lengths[i];
    end
    e = {rng.word32()[31:16], last_start - 16'(offset[SLOTS - 1])};
    if (model.state(f).has_expected) begin
      flush_flow(f);
    end
    seg(f, e - 32'd100, 100);
    for (int i = SLOTS - 1; i >= 0; i--) seg(f, e + 32'(offset[i]), lengths[i]);
    seg(f, e, first_length);
    if (run < SLOTS) seg(f, e + 32'(offset[run] - gap), gap);
  endtask

  // An opener, eight held segments and the fill that releases them all, with PSH on the given places of the run
  // (place 0 is the fill), then a flush command
  task automatic release_with_closes(int f, logic [31:0] base, logic [8:0] push);
    segment_t run [9];
    logic [127:0] words [$];
    bit open;
    int segments;
    int bytes;
    set_policy(f, 1'b1, 255, 65535);
    drain(500, "before the nine-segment release");
    watch(f);
    seg(f, base - 32'd100, 100);
    words.push_back(opening(f, last_segment));
    open = 1'b1;
    segments = 1;
    bytes = 100;
    for (int n = 8; n >= 1; n--) begin
      seg(f, base + 32'(100 * n), 100, push[n] ? (ACK | PSH) : ACK);
      run[n] = last_segment;
    end
    seg(f, base, 100, push[0] ? (ACK | PSH) : ACK);
    run[0] = last_segment;
    flush_flow(f);

    // Build the words from the release rules
    for (int n = 0; n < 9; n++) begin
      if (!open) begin
        open = !push[n];
        segments = 1;
        bytes = 100;
        words.push_back(opening(f, run[n], push[n], push[n] ? CAUSE_PUSH : CAUSE_NONE));
      end else begin
        segments += 1;
        bytes += 100;
        if (push[n]) begin
          open = 1'b0;
          words.push_back(joining(f, run[n], 1'b1, CAUSE_PUSH, totals(segments, bytes)));
        end else begin
          words.push_back(joining(f, run[n]));
        end
      end
    end
    if (open) words.push_back(close_word(CAUSE_COMMAND, totals(segments, bytes), 9'(f)));
    drain(500, "nine-segment release");
    expect_words($sformatf("release of nine with PSH on places %b", push), f, words);
  endtask

  task automatic test_reorder();
    int f;
    int g;
    int flow_base;
    logic [31:0] seqs [FLOWS][$];
    int lengths [FLOWS][$];
    int active [$];
    logic [7:0] flags;
    int pick;
    for (int i = 0; i < FLOWS; i++) begin
      set_policy(i, 1'b1, 255, 65535);
      next_seq[i] = 32'h0010_0000 * i;
    end
    idle(20);

    // Fill at distances 1 to 3 with bubbles, flows of the same slice or of another slice between
    progress("hole fills at distances 1, 2 and 3");
    f = 0;
    for (int distance = 1; distance <= 3; distance++) begin
      for (int kind = 0; kind < 3; kind++) begin
        seg(f, 1000, 100);
        seg(f, 1200, 100);
        seg(f, 1300, 100);
        spacer(kind, f, distance - 1);
        seg(f, 1100, 100);
        seg(f, 1400, 100);
        seg(f, 1600, 100);
        spacer(kind, f, distance - 1);
        seg(f, 1500, 100);
        spacer(kind, f, distance - 1);
        seg(f, 1700, 100);
        // Expected 1000 with 1100 and 1200 held back to back
        seg(f + 4, 900, 100);
        seg(f + 4, 1100, 100);
        seg(f + 4, 1200, 100);
        spacer(kind, f + 4, distance - 1);
        seg(f + 4, 1000, 100);
        spacer(kind, f + 4, distance - 1);
        seg(f + 4, 1300, 100);
        // Two holes filled one after the other
        seg(f + 8, 5000, 100);
        seg(f + 8, 5200, 100);
        seg(f + 8, 5400, 100);
        spacer(kind, f + 8, distance - 1);
        seg(f + 8, 5100, 100);
        spacer(kind, f + 8, distance - 1);
        seg(f + 8, 5300, 100);
        spacer(kind, f + 8, distance - 1);
        seg(f + 8, 5500, 100);
        f += 13;
        if (f % 4 == 0) f += 1;
      end
    end
    idle(30);

    // Reverse arrival of seven, then the fill; a fill in the middle
    progress("reverse and middle fills");
    for (int k = 0; k < 4; k++) begin
      f = 140 + k;
      seg(f, 1000, 100);
      for (int n = SLOTS - 1; n >= 1; n--) seg(f, 1100 + 32'(n * 100), 100);
      seg(f, 1100, 100);
      seg(f, 1100 + 32'(SLOTS * 100), 100);
      g = 144 + k;
      seg(g, 1000, 100);
      seg(g, 1200, 100);
      seg(g, 1400, 100);
      seg(g, 1300, 100);
      seg(g, 1100, 100);
      seg(g, 1500, 100);
    end

    // Each shift of a full list, on every slice, with the last slot at all ones and at all zeros
    progress("full lists released in two parts, every shift");
    for (int run = 0; run <= SLOTS; run++) begin
      for (int k = 0; k < 4; k++) begin
        shifted_release(168 + 8 * run + k, run, 16'hFFFF);
        shifted_release(172 + 8 * run + k, run, 16'h0000);
      end
    end

    // PSH and FIN on held segments
    progress("PSH and FIN on reordered segments");
    for (int k = 0; k < 4; k++) begin
      f = 148 + k;
      seg(f, 2000, 100);
      seg(f, 2200, 100, ACK | PSH);
      seg(f, 2300, 100);
      seg(f, 2100, 100);
      seg(f, 2400, 100);
      seg(f, 2600, 100, ACK | FIN);
      seg(f, 2700, 100, ACK | PSH);
      seg(f, 2800, 100);
      seg(f, 2500, 100);
      seg(f, 3000, 100);
      seg(f, 2900, 100, ACK | PSH | FIN);
      g = 152 + k;
      seg(g, 7000, 100, ACK | PSH);
      seg(g, 7200, 100, ACK | FIN);
      seg(g, 7100, 100, ACK | PSH);
      seg(g, 7300, 100);
    end

    // Each place of a close inside one release of nine, and a second close after one at the fourth place
    progress("PSH at each place of a nine-segment release");
    for (int k = 0; k < 4; k++) begin
      for (int place = 0; place <= SLOTS; place++) release_with_closes(404 + k, 32'h4000_0000 + (32'(place) << 16),
                                                                      9'(1) << place);
      release_with_closes(404 + k, 32'h4100_0000, 9'b000101000);
    end

    // A PSH segment followed by held segments of its flow, then by in-order ones
    progress("held segment behind a PSH close");
    for (int distance = 1; distance <= 3; distance++) begin
      for (int k = 0; k < 4; k++) begin
        f = 156 + k;
        seg(f, 32'h2000_0000 + 32'(distance * 10000), 100, ACK | PSH);
        spacer(2, f, distance - 1);
        seg(f, 32'h2000_0000 + 32'(distance * 10000 + 200), 100);
        spacer(2, f, distance - 1);
        seg(f, 32'h2000_0000 + 32'(distance * 10000 + 100), 100, ACK | PSH);
        spacer(2, f, distance - 1);
        seg(f, 32'h2000_0000 + 32'(distance * 10000 + 300), 100);
        seg(f, 32'h2000_0000 + 32'(distance * 10000 + 400), 100);
        flush_flow(f);
      end
    end
    // Size close followed by a held segment
    for (int k = 0; k < 4; k++) begin
      f = 160 + k;
      set_policy(f, 1'b1, 255, 250);
      seg(f, 100, 100);
      seg(f, 200, 100);
      seg(f, 300, 100);
      seg(f, 500, 100);
      seg(f, 400, 100);
      seg(f, 600, 100);
    end

    // Runs across the 2^32 sequence wrap
    progress("sequence wrap");
    for (int k = 0; k < 4; k++) begin
      f = 164 + k;
      seg(f, 32'hFFFF_FE00, 32'h100);
      seg(f, 32'h0000_0100, 32'h80);
      seg(f, 32'hFFFF_FF00, 32'h200);
      seg(f, 32'h0000_0200, 32'h40, ACK | PSH);
      seg(f, 32'h0000_0180, 32'h80);
      seg(f, 32'hFFFF_FF80, 32'h80);
      seg(f, 32'hFFFF_FFF0, 32'h20);
      seg(f, 32'h0000_8000, 32'h100);
      seg(f, 32'h7FFF_FF00, 32'h100);
      seg(f, 32'h8000_0100, 32'h100);
      seg(f, 32'h8000_0000, 32'h100);
      seg(f, 32'h8000_0200, 32'h100, ACK | FIN);
    end
    idle(20);

    // Random permutations of short runs on sixteen flows, interleaved
    progress("random reordering");
    for (int i = 0; i < 16; i++) begin
      f = 432 + i * 5;
      active.push_back(f);
      set_policy(f, 1'b1, 255, i % 4 == 0 ? 3000 : 65535);
      seg(f, next_seq[f], 100);
      next_seq[f] += 100;
    end
    for (int n = 0; n < 2500; n++) begin
      pick = rng.range(0, active.size() - 1);
      f = active[pick];
      if (seqs[f].size() == 0) begin
        // Permute a run of one to six segments
        int count;
        logic [31:0] run_seq [6];
        int run_length [6];
        count = rng.range(1, 6);
        for (int j = 0; j < count; j++) begin
          run_seq[j] = next_seq[f];
          run_length[j] = rng.range(1, 1460);
          next_seq[f] += 32'(run_length[j]);
        end
        for (int j = count - 1; j > 0; j--) begin
          int other;
          logic [31:0] t;
          int tl;
          other = rng.range(0, j);
          t = run_seq[j];
          run_seq[j] = run_seq[other];
          run_seq[other] = t;
          tl = run_length[j];
          run_length[j] = run_length[other];
          run_length[other] = tl;
        end
        for (int j = 0; j < count; j++) begin
          seqs[f].push_back(run_seq[j]);
          lengths[f].push_back(run_length[j]);
        end
      end
      flags = ACK | (rng.chance(1, 10) ? PSH : 8'h0) | (rng.chance(1, 80) ? FIN : 8'h0);
      seg(f, seqs[f].pop_front(), lengths[f].pop_front(), flags);
      if (rng.chance(1, 30)) idle(rng.range(1, 3));
    end
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Directed order cases, each against the words that the flow rules give

  // A at 1000 leaves E at 2000, and 67536 equals that modulo 2^16 but lies beyond the window in 32 bits
  task automatic beyond_after_first(int f, int gap, bit opened);
    segment_t a;
    segment_t b;
    logic [127:0] words [$];
    set_policy(f, 1'b1, 255, 65535);
    if (opened) seg(f, 0, 1000);
    drain(300, "before the 67536 case");
    watch(f);
    seg(f, 1000, 1000);
    a = last_segment;
    idle(gap);
    seg(f, 67536, 1000);
    b = last_segment;
    drain(300, "67536 case");
    if (opened) begin
      words = '{joining(f, a), passing(f, b, CAUSE_ORDER, 1'b1, totals(2, 2000))};
    end else begin
      words = '{opening(f, a), passing(f, b, CAUSE_ORDER, 1'b1, totals(1, 1000))};
    end
    expect_words($sformatf("67536 %0d cycles after 1000, flow %s", gap + 1, text_if(opened, "open", "empty")), f,
                 words);
  endtask

  // With E at 0 and eight 1460-byte segments held from 1460, the fill at 0 moves E to 13140, and the next arrival
  // is placed against that
  task automatic after_long_release(int f, int gap, logic [31:0] next, int next_length, bit held);
    segment_t run [$];
    segment_t after;
    segment_t fill;
    logic [127:0] words [$];
    set_policy(f, 1'b1, 255, 65535);
    drain(300, "before the long release");
    watch(f);
    seg(f, -32'd1460, 1460);
    run.push_back(last_segment);
    for (int n = 1; n <= SLOTS; n++) begin
      seg(f, 32'(1460 * n), 1460);
      run.push_back(last_segment);
    end
    seg(f, 0, 1460);
    run.insert(1, last_segment);
    idle(gap);
    seg(f, next, next_length);
    after = last_segment;
    if (held) begin
      seg(f, 13140, int'(next - 32'd13140));
      fill = last_segment;
      flush_flow(f);
    end
    drain(500, "after the long release");
    words.push_back(opening(f, run[0]));
    for (int n = 1; n < run.size(); n++) words.push_back(joining(f, run[n]));
    if (held) begin
      words.push_back(joining(f, fill));
      words.push_back(joining(f, after));
      words.push_back(close_word(CAUSE_COMMAND, totals(12, 14600 + int'(fill.length) + next_length), 9'(f)));
    end else begin
      words.push_back(passing(f, after, CAUSE_ORDER, 1'b1, totals(10, 14600)));
    end
    expect_words($sformatf("%0d (d = %0d from E 13140) %0d cycles after the fill", next, int'(next - 32'd13140),
                           gap + 1), f, words);
  endtask

  // A and B leave as coalesced words, and a copy of A then closes the aggregate with its pass word
  task automatic retransmit_after_words(int f, bit wait_words);
    segment_t a;
    segment_t b;
    segment_t again;
    set_policy(f, 1'b1, 255, 65535);
    drain(300, "before the retransmission");
    watch(f);
    seg(f, 1000, 100);
    a = last_segment;
    seg(f, 1100, 200);
    b = last_segment;
    if (wait_words) drain(300, "words of A and B");
    seg(f, 1000, 100);
    again = last_segment;
    drain(300, "retransmission");
    expect_words($sformatf("retransmission of A %s", text_if(wait_words, "after the words left", "back to back")), f,
                 '{opening(f, a), joining(f, b), passing(f, again, CAUSE_ORDER, 1'b1, totals(2, 300))});
  endtask

  // Flow 5 ends at 1,000,000 with a bare FIN or a FIN with data, then a new connection starts at 3,000,000,000
  task automatic reused_flow(bit bare_fin, bit syn);
    logic [127:0] words [$];
    logic [31:0] start;
    flush_flow(5);
    drain(300, "before the reused flow");
    watch(5);
    seg(5, 999000, 1000);
    words.push_back(opening(5, last_segment));
    if (bare_fin) begin
      seg(5, 1000000, 0, ACK | FIN);
      words.push_back(passing(5, last_segment, CAUSE_POLICY, 1'b1, totals(1, 1000)));
    end else begin
      seg(5, 1000000, 100, ACK | FIN);
      words.push_back(joining(5, last_segment, 1'b1, CAUSE_PUSH, totals(2, 1100)));
    end
    start = 32'd3000000000;
    if (syn) begin
      seg(5, start, 0, SYN);
      words.push_back(passing(5, last_segment, CAUSE_POLICY));
      start += 1;
    end else if (!bare_fin) begin
      // E is still 1,000,100, so the new start is behind it
      seg(5, start, 1000);
      words.push_back(passing(5, last_segment, CAUSE_ORDER));
      start += 1000;
    end
    for (int n = 0; n < 3; n++) begin
      seg(5, start + 32'(1000 * n), 1000, n == 2 ? (ACK | PSH) : ACK);
      if (n == 0) words.push_back(opening(5, last_segment));
      else if (n == 1) words.push_back(joining(5, last_segment));
      else words.push_back(joining(5, last_segment, 1'b1, CAUSE_PUSH, totals(3, 3000)));
    end
    drain(300, "reused flow");
    expect_words($sformatf("flow 5 reused after a %s, new start %s SYN", text_if(bare_fin, "bare FIN", "FIN with data"),
                           text_if(syn, "with", "without")), 5, words);
  endtask

  // ------------------------------------------------------------------
  // Retransmits, overlaps and arrivals beyond the window
  task automatic test_order();
    int f;
    int flows [$];
    for (int i = 0; i < 160; i++) set_policy(i, 1'b1, 255, 65535);
    idle(20);

    progress("retransmits behind the expected sequence");
    for (int k = 0; k < 4; k++) begin
      f = k;
      seg(f, 1000, 100);
      seg(f, 1100, 100);
      seg(f, 1000, 100);
      seg(f, 1200, 100);
      seg(f, 1300, 100);
      seg(f, 1500, 100);
      seg(f, 1250, 50);
      seg(f, 1600, 100);
      seg(f, 1590, 20);
      f = k + 4;
      seg(f, 1000, 100, ACK | PSH);
      seg(f, 900, 100);
      seg(f, 2000, 100, ACK | PSH);
      seg(f, 2200, 100);
      seg(f, 2300, 100);
      seg(f, 1999, 1);
      seg(f, 3000, 100);
      seg(f, 32'h8000_0BB8, 100);
    end

    progress("retransmit of a new flow's first segment in the next cycle");
    for (int k = 0; k < 4; k++) begin
      f = 60 + k;
      seg(f, 5000, 100);
      seg(f, 5000, 100);
      seg(f, 5000, 100);
      seg(f, 5100, 100);
    end

    // A flushed held segment's reference is taken at once by another flow while the pass word waits for output
    progress("reference of a flushed segment reused at once");
    ready_mode = 4;
    for (int k = 0; k < 4; k++) begin
      seg(64 + k, 1000, 100);
      seg(68 + k, 1000, 100);
      seg(68 + k, 1200, 100);
      seg(68 + k, 900, 100);
      seg(64 + k, 1200, 100);
      seg(64 + k, 1400, 100);
    end
    idle(40);
    ready_mode = 0;
    for (int k = 0; k < 4; k++) seg(64 + k, 1100, 100);

    progress("overlaps with held segments");
    for (int variant = 0; variant < 9; variant++) begin
      for (int k = 0; k < 4; k++) begin
        f = 8 + variant * 4 + k;
        seg(f, 1000, 100);
        seg(f, 1300, 100);
        case (variant)
          0: seg(f, 1350, 100);
          1: seg(f, 1250, 100);
          2: seg(f, 1300, 100);
          3: seg(f, 1200, 200);
          4: seg(f, 1200, 100);
          5: seg(f, 1100, 250);
          6: seg(f, 1250, 50);
          7: seg(f, 1310, 10);
          default: seg(f, 1399, 2);
        endcase
        seg(f, 1100, 100);
        seg(f, 1200, 100);
        seg(f, 1400, 100);
      end
    end

    progress("arrivals beyond the window");
    for (int k = 0; k < 4; k++) begin
      f = 48 + k;
      seg(f, 1000, 100);
      seg(f, 1100 + 32768 - 101, 100);
      seg(f, 1100 + 32700, 100);
      seg(f, 1100, 100);
      f = 52 + k;
      seg(f, 1000, 100);
      seg(f, 1100 + 32768 - 100, 100);
      seg(f, 1100, 32768);
      seg(f, 1100, 32767);
      seg(f, 1100 + 32767, 100);
      f = 56 + k;
      seg(f, 32'h0100_0000, 40000);
      seg(f, 32'h0200_0000, 32768);
      seg(f, 32'h0200_8000, 32769);
      seg(f, 32'h0300_0000, 100);
      seg(f, 32'h0300_0064 + 32'h7FFF_FFFF, 100);
      seg(f, 32'h0300_0064, 100);
      seg(f, 32'h0300_0064 + 32'h8000_0000, 100);
      seg(f, 32'h0400_0000, 100);
      seg(f, 32'h0400_0064 + 32'h0000_7F9B, 100);
      seg(f, 32'h0400_0064 + 32'h0000_7F9C, 100);
    end

    // Distances around the window edge and beyond it, each from a fresh start of its flow
    progress("arrivals at and beyond the window edge");
    for (int k = 0; k < 4; k++) begin
      logic [31:0] distances [12] = '{32'd32767, 32'd32768, 32'd40000, 32'd49151, 32'd65535, 32'd65636,
                                      32'h0001_8000, 32'h0002_4000, 32'h7FFF_FF00, 32'h8000_9C40,
                                      -32'd40000, -32'd65436};
      f = 160 + k;
      set_policy(f, 1'b1, 255, 65535);
      set_policy(f + 4, 1'b1, 255, 65535);
      foreach (distances[i]) begin
        flush_flow(f);
        seg(f, 32'(i) << 20, 100);
        seg(f, (32'(i) << 20) + 100 + distances[i] - 32'(100 + 13 * i), 100 + 13 * i);
      end
      // Held right at the edge, then released by one long fill
      seg(f + 4, 5000, 100);
      seg(f + 4, 5100 + 32767 - 600, 600);
      seg(f + 4, 5100 + 32767 - 1460 - 600, 1460);
      seg(f + 4, 5100, 32767 - 1460 - 600);
      seg(f + 4, 5100 + 32767, 1000, ACK | PSH);
    end
    idle(20);

    progress("32-bit window against the op ahead");
    beyond_after_first(168, 0, 1'b0);
    beyond_after_first(172, 1, 1'b0);
    beyond_after_first(176, 0, 1'b1);
    after_long_release(180, 0, 33000, 1460, 1'b1);
    after_long_release(184, 1, 33000, 1460, 1'b1);
    after_long_release(188, 0, 44447, 1460, 1'b1);
    after_long_release(192, 0, 44448, 1460, 1'b0);
    after_long_release(196, 0, 13139, 1, 1'b0);
    after_long_release(201, 0, 33000, 1460, 1'b1);

    progress("close by a later arrival after the aggregate's words have left");
    retransmit_after_words(204, 1'b1);
    retransmit_after_words(209, 1'b0);

    progress("flow index reused by a new connection");
    for (int variant = 0; variant < 4; variant++) reused_flow(variant[0], variant[1]);

    progress("random retransmits, overlaps and jumps");
    for (int i = 72; i < 160; i += 3) flows.push_back(i);
    for (int n = 0; n < 3000; n++) begin
      f = flows[rng.range(0, flows.size() - 1)];
      random_segment(f, 25, 6, 6, 3, 2);
      if (rng.chance(1, 40)) idle(rng.range(1, 4));
    end
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Every close cause and the words each one adds
  task automatic test_flush();
    int f;
    int mark;
    check_deadlines = 1'b1;
    for (int i = 0; i < 96; i++) set_policy(i, 1'b1, 255, 65535);
    idle(20);

    progress("push");
    for (int k = 0; k < 4; k++) begin
      f = k;
      seg(f, 100, 100, ACK | PSH);
      seg(f, 200, 100);
      seg(f, 300, 100, ACK | FIN);
      seg(f, 400, 100);
      seg(f, 500, 100);
      seg(f, 600, 100, ACK | PSH | FIN);
    end

    progress("size");
    for (int k = 0; k < 4; k++) begin
      f = 4 + k;
      set_policy(f, 1'b1, 255, 3000);
      for (int n = 0; n < 7; n++) seg(f, 32'(1000 * n), 1000);
      f = 8 + k;
      set_policy(f, 1'b1, 255, 2500);
      for (int n = 0; n < 7; n++) seg(f, 32'(1000 * n), 1000, n == 2 ? (ACK | PSH) : ACK);
      f = 12 + k;
      set_policy(f, 1'b1, 255, 0);
      for (int n = 0; n < 3; n++) seg(f, 32'(700 * n), 700);
      f = 16 + k;
      set_policy(f, 1'b1, 255, 65535);
      seg(f, 0, 30000);
      seg(f, 30000, 30000);
      seg(f, 60000, 5535);
      seg(f, 65535, 30000);
      seg(f, 95535, 30000);
      seg(f, 125535, 30000);
      seg(f, 155535, 100);
      f = 20 + k;
      seg(f, 0, 1000);
      seg(f, 1000, 1000);
      set_policy(f, 1'b1, 255, 1500);
      seg(f, 2000, 10);
      seg(f, 2010, 10);
      f = 24 + k;
      set_policy(f, 1'b1, 255, 400);
      seg(f, 0, 100);
      seg(f, 200, 100);
      seg(f, 300, 100);
      seg(f, 400, 100);
      seg(f, 100, 100);
      seg(f, 500, 100);
    end

    progress("order");
    for (int k = 0; k < 4; k++) begin
      f = 28 + k;
      seg(f, 1000, 100);
      seg(f, 1300, 100);
      seg(f, 1400, 100);
      seg(f, 900, 100);
      seg(f, 5000, 100);
      seg(f, 4000, 100);
    end

    progress("resource");
    for (int k = 0; k < 4; k++) begin
      f = 32 + k;
      seg(f, 1000, 100);
      for (int n = 0; n < SLOTS + 1; n++) seg(f, 1200 + 32'(n * 100), 100);
      seg(f, 9000, 100);
      for (int n = 0; n < SLOTS + 1; n++) seg(f, 9200 + 32'(n * 100), 100);
    end

    progress("policy");
    for (int k = 0; k < 4; k++) begin
      f = 36 + k;
      seg(f, 1000, 100);
      seg(f, 1200, 100);
      seg(f, 1300, 0);
      seg(f, 1100, 0, ACK | URG | PSH);
      seg(f, 1100, 100);
      seg(f, 1400, 0, ACK | FIN);
      seg(f, 2000, 100);
      seg(f, 2100, 100, ACK | SYN);
      seg(f, 3000, 100);
      seg(f, 3200, 100);
      seg(f, 3300, 100, ACK | RST);
      seg(f, 4000, 100, ACK | URG);
      seg(f, 5000, 100, ACK | ECE | CWR);
      seg(f, 5100, 100);
      set_policy(f, 1'b0, 255, 65535);
      seg(f, 5200, 100);
      seg(f, 5300, 100);
      set_policy(f, 1'b1, 255, 65535);
      seg(f, 5400, 100);
      seg(f, 200 + 32'(k), 100);
      seg(f + 100, 32'(k), 100);
      seg(f + 100, 100 + 32'(k), 100);
      seg(f + 100, 300 + 32'(k), 100);
    end

    // Keep the totals across a pure acknowledgement and a hold, back to back and with gaps that make each record
    // read its flow's state from memory. The 200-byte opener sets bit 7 of the byte count.
    progress("open aggregate of 200 bytes kept across a pure acknowledgement and a hold");
    for (int n = 0; n < 8; n++) begin
      segment_t opener;
      segment_t ack;
      segment_t held;
      segment_t fill;
      logic [127:0] ack_words [$];
      int gap;
      f = 148 + n;
      gap = n < 4 ? 0 : 10;
      set_policy(f, 1'b1, 255, 65535);
      set_policy(f + 8, 1'b1, 255, 65535);
      drain(300, "before the kept totals");
      watch(f);
      watch(f + 8);
      seg(f, 10000, 200);
      opener = last_segment;
      idle(gap);
      seg(f, 10200, 0);
      ack = last_segment;
      idle(gap);
      seg(f, 10200, 100, ACK | PSH);
      ack_words = '{opening(f, opener), passing(f, ack, CAUSE_POLICY),
                    joining(f, last_segment, 1'b1, CAUSE_PUSH, totals(2, 300))};
      seg(f + 8, 10000, 200);
      opener = last_segment;
      idle(gap);
      seg(f + 8, 10300, 100);
      held = last_segment;
      idle(gap);
      seg(f + 8, 10200, 100);
      fill = last_segment;
      idle(gap);
      flush_flow(f + 8);
      drain(300, "kept totals");
      expect_words($sformatf("pure acknowledgement inside a 200-byte aggregate, gaps of %0d", gap), f, ack_words);
      expect_words($sformatf("hold inside a 200-byte aggregate, gaps of %0d", gap), f + 8,
                   '{opening(f + 8, opener), joining(f + 8, fill), joining(f + 8, held),
                     close_word(CAUSE_COMMAND, totals(3, 400), 9'(f + 8))});
    end

    // Keep a segment count of 128 and more across a hold and across a pure acknowledgement
    progress("aggregate of 130 one-byte segments kept across a hold and a pure acknowledgement");
    for (int n = 0; n < 2; n++) begin
      logic [127:0] expected;
      f = 480 + 4 * n;
      set_policy(f, 1'b1, 255, 65535);
      flush_flow(f);
      drain(300, "before the long aggregate");
      watch(f);
      for (int k = 0; k < 130; k++) seg(f, 32'h2000_0000 + 32'(k), 1);
      if (n == 0) begin
        seg(f, 32'h2000_0000 + 131, 1);
        seg(f, 32'h2000_0000 + 130, 1);
        expected = close_word(CAUSE_COMMAND, totals(132, 132), 9'(f));
      end else begin
        seg(f, 32'h2000_0000 + 130, 0);
        seg(f, 32'h2000_0000 + 130, 2);
        expected = close_word(CAUSE_COMMAND, totals(131, 132), 9'(f));
      end
      flush_flow(f);
      drain(500, "long aggregate");
      if (seen[f].size() == 0 || seen[f][$] !== expected) begin
        error($sformatf("long aggregate, case %0d: close expected %s | seen %s", n, word_text(expected),
                        seen[f].size() ? word_text(seen[f][$]) : "no word"));
      end
      progress($sformatf("long aggregate, case %0d: flow %0d gave %0d words", n, f, seen[f].size()));
      watched[f] = 1'b0;
      seen[f].delete();
    end

    progress("command");
    for (int k = 0; k < 4; k++) begin
      f = 40 + k;
      flush_flow(f);
      seg(f, 1000, 100);
      flush_flow(f);
      seg(f, 2000, 100);
      seg(f, 2200, 100);
      flush_flow(f);
      seg(f, 3000, 100, ACK | PSH);
      seg(f, 3200, 100);
      seg(f, 3300, 100);
      flush_flow(f);
      flush_flow(f);
      seg(f, 4000, 100);
      flush_flow(f);
      seg(f, 4100, 100);
      // A flush two and three cycles behind the arrival that opened the aggregate
      seg(f, 5000, 100);
      seg(f + 100, 32'(k) << 12, 100);
      flush_flow(f);
      seg(f, 6000, 100);
      seg(f + 100, (32'(k) << 12) + 100, 100);
      seg(f + 104, 32'(k) << 12, 100);
      flush_flow(f);
      seg(f, 7000, 100);
      idle(1);
      flush_flow(f);
      seg(f, 8000, 100);
      idle(1);
      seg(f, 8100, 100);
      idle(2);
      seg(f, 8200, 100);
    end
    drain(2000, "command flushes");

    progress("timeout");
    for (int k = 0; k < 4; k++) begin
      f = 44 + k;
      set_policy(f, 1'b1, 1, 65535);
      set_policy(f + 4, 1'b1, 2, 65535);
      set_policy(f + 8, 1'b1, 3, 65535);
      set_policy(f + 12, 1'b1, 0, 65535);
      set_policy(f + 16, 1'b1, 2, 65535);
    end
    idle(10);
    for (int k = 0; k < 4; k++) begin
      f = 44 + k;
      seg(f, 1000, 100);
      seg(f + 4, 1000, 100, ACK | PSH);
      seg(f + 4, 1200, 100);
      seg(f + 4, 1400, 100);
      seg(f + 8, 1000, 100);
      seg(f + 8, 1200, 100);
      seg(f + 8, 1400, 100);
      wait_unblocked(f + 12);
      seg(f + 12, 1000, 100);
    end
    for (int k = 0; k < 4; k++) begin
      f = 44 + k;
      wait_flushed(f + 12);
      wait_unblocked(f + 12);
      seg(f + 12, 1100, 100, ACK | PSH);
      wait_unblocked(f + 12);
      seg(f + 12, 1200, 100);
      wait_flushed(f + 12);
      wait_unblocked(f + 12);
      seg(f + 12, 1400, 100);
    end
    // Arrivals every 600 ns keep a two-tick flow open
    for (int n = 0; n < 8; n++) begin
      for (int k = 0; k < 4; k++) begin
        wait_unblocked(60 + k);
        seg(60 + k, 1000 + 32'(100 * n), 100);
      end
      idle($rtoi(600.0 / period_ns));
    end
    wait_timeouts(6000.0, "timeouts");
    for (int k = 0; k < 4; k++) begin
      if (model.state(60 + k).has_expected) error("test: a kept-alive flow never timed out");
    end

    // Timeouts while slice 0 takes a record in every cycle, so that it finds no bubble
    progress("timeouts under full load");
    for (int f = 64; f < 128; f++) set_policy(f, 1'b1, f < 72 ? 1 : 255, 65535);
    for (int f = 64; f < 72; f++) seg(f, 1000, 100);
    for (int n = 0; n < $rtoi(2500.0 / period_ns); n++) random_segment(4 * rng.range(18, 31), 0, 0, 0, 0, 0);
    wait_timeouts(2000.0, "timeouts under full load");

    // Records that reach a flow around the tick that makes it due, at offsets across the tick's way into the slices
    progress("records meeting the tick that makes their flow due");
    for (int f = 128; f < 136; f++) set_policy(f, 1'b1, 1, 65535);
    mark = ticks_seen;
    while (ticks_seen == mark) idle(1);
    idle(100);
    for (int f = 128; f < 136; f++) seg(f, 1000, 100);
    while (!model.pending[128]) idle(1);
    for (int f = 128; f < 136; f++) begin
      seg(f, 1100, 100, f % 2 == 0 ? ACK : (ACK | PSH));
      idle(5);
    end
    for (int f = 128; f < 132; f++) begin
      wait_unblocked(f);
      flush_flow(f);
    end
    wait_timeouts(3000.0, "timeouts after the meeting records");

    // Open flows on every slice and on rows 64 to 127, with held segments inserted ahead of others, then keep
    // rows 18 to 31 busy so that their reloads must leave the waiting rows alone
    progress("timeouts of 3, 5 and 9 ticks on every slice while other rows are reloaded");
    drain(3000, "before the row timeouts");
    for (int f = 256; f < 512; f++) set_policy(f, 1'b1, (f / 4) % 3 == 0 ? 3 : ((f / 4) % 3 == 1 ? 5 : 9), 65535);
    for (int f = 256; f < 512; f++) begin
      logic [31:0] e;
      e = 32'h0300_0000 + (32'(f) << 12) + 700;
      seg(f, e - 700, 700);
      if ((f / 4) % 4 == 0) begin
        seg(f, e + 1500, 1000);
        seg(f, e + 600, 800);
        seg(f, e + 100, 400);
        seg(f, e + 2600, 1460);
        // Release across the shifted slots, leaving the last two held
        if ((f / 4) % 8 == 0) begin
          seg(f, e, 100);
          seg(f, e + 500, 100);
        end
      end else if ((f / 4) % 4 == 2) begin
        seg(f, e + 1100, 1200);
        seg(f, e + 512, 588);
      end
    end
    for (int n = 0; n < $rtoi(11000.0 / period_ns) / 3; n++) begin
      random_segment(rng.range(72, 127), 0, 0, 0, 0, 0);
      idle(2);
    end
    wait_timeouts(4000.0, "row timeouts");

    // A countdown that skips a value or sticks shows as a flush before T-1 ticks or a missed deadline
    timeouts_on_every_row(5, 9000.0, "timeouts on every row");
    for (int c = 1; c < 8; c++) begin
      if (model.closes_by_cause[c] == 0) error($sformatf("no close with cause %s was seen", cause_name(3'(c))));
    end
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Output back-pressure: random, full FIFO, toggling, bursts
  bit sender_done;
  bit sender_busy = 1'b0;

  task automatic stream(int records, int flow_count, int hold_pct);
    int f;
    for (int n = 0; n < records && !abort_send; n++) begin
      f = rng.range(0, flow_count - 1);
      random_segment(f, hold_pct, 1, 1, 0, 1);
    end
  endtask

  // Give every flow of every slice a timeout of ticks or ticks + 1, one open aggregate, and wait for its flush
  task automatic timeouts_on_every_row(int ticks, real max_ns, string what);
    progress($sformatf("timeouts of %0d and %0d ticks on every row of every slice", ticks, ticks + 1));
    flush_all_flows();
    drain(3000, $sformatf("before the %s", what));
    for (int f = 0; f < FLOWS; f++) set_policy(f, 1'b1, (f / 4) % 2 == 0 ? ticks : ticks + 1, 65535);
    for (int f = 0; f < FLOWS; f++) begin
      wait_unblocked(f);
      seg(f, model.state(f).has_expected ? model.state(f).expected : next_seq[f], 100);
    end
    wait_timeouts(max_ns, what);
  endtask

  // Fill the output FIFO and its skid with pass words of slices 1 to 3 while out_ready is low
  task automatic fill_fifo();
    for (int n = 0; n < 132; n++) seg(4 * (80 + n % 44) + 1 + n % 3, 32'(n) << 12, 100);
  endtask

  // Slice 0 closes its aggregate and goes idle while its word waits downstream, and out_ready rises much later
  task automatic idle_behind_output(int rounds, bit full);
    int f;
    int mark;
    string what;
    f = 280;
    set_policy(f, 1'b1, 255, 65535);

    // Close every flow, so that nothing but the rounds' own word keeps slice 0 clocked
    flush_all_flows();
    drain(2000, "before the idle rounds");
    for (int round = 0; round < rounds; round++) begin
      ready_mode = 4;
      if (full) fill_fifo();
      watch(f);
      seg(f, next_seq[f], 100, ACK | PSH);
      next_seq[f] += 100;
      idle(300);
      mark = out_words;
      ready_mode = 0;
      what = $sformatf("idle round %0d%s", round, text_if(full, " with the FIFO full", ""));
      drain(1000, what);
      if (full && seen_position[f] - mark < 128) begin
        error($sformatf("test: %s: the word left after %0d others, not from behind a full FIFO", what,
                        seen_position[f] - mark));
      end
      expect_words(what, f, '{opening(f, last_segment, 1'b1, CAUSE_PUSH)});
    end
  endtask
  task automatic test_backpressure();
    int flow_count;
    int low_run;
    int f;
    int mark;
    bit taken;
    flow_count = 128;
    for (int f = 0; f < flow_count; f++) set_policy(f, 1'b1, 255, f % 2 == 0 ? 65535 : 5000);
    idle(20);

    progress("random out_ready at 50 percent");
    ready_percent = 50;
    ready_mode = 1;
    stream(2500, flow_count, 15);

    progress("out_ready low until the FIFO is full");
    ready_mode = 4;
    sender_done = 1'b0;
    fork
      begin
        stream(1200, flow_count, 10);
        sender_done = 1'b1;
      end
    join_none
    low_run = 0;
    for (int n = 0; n < 1500; n++) begin
      @(posedge clk);
      if (!in_ready) low_run += 1;
    end
    progress($sformatf("in_ready was low for %0d of 1500 cycles, %0d records accepted", low_run, record_count));
    if (low_run < 1000) error("in_ready did not fall while out_ready was held low");
    if (!out_valid) error("out_valid low with a full FIFO");
    @(negedge clk);
    ready_mode = 0;
    wait (sender_done);

    progress("out_ready toggling every cycle");
    @(negedge clk);
    ready_mode = 2;
    stream(2000, flow_count, 15);

    progress("out_ready in bursts");
    ready_mode = 3;
    stream(2000, flow_count, 15);

    progress("random out_ready at 85 percent");
    ready_percent = 85;
    ready_mode = 1;
    stream(1500, flow_count, 20);

    // A record that waits behind a full output restarts its flow's countdown only when its slice takes it, so the
    // timeout flush of the aggregate opened before it may come first
    progress("timeout of a flow whose next record waits behind a full output");
    drain(3000, "before the long stall");
    set_policy(200, 1'b1, 3, 65535);
    for (int f = 204; f < 256; f += 4) set_policy(f, 1'b1, 255, 65535);
    seg(200, 1000, 100);
    idle(20);
    ready_mode = 4;
    do begin
      f = 4 * rng.range(51, 63);
      try_send(segment_record(9'(f), next_seq[f], 16'd100, new_handle(), ACK, filler()), 40, taken);
      if (taken) next_seq[f] += 100;
    end while (taken);
    mark = ticks_seen;
    while (ticks_seen == mark) idle(1);
    idle(100);
    ready_mode = 0;
    idle(3);
    ready_mode = 4;
    try_send(segment_record(9'd200, 32'd1100, 16'd100, new_handle(), ACK, filler()), 300, taken);
    if (!taken) error("test: the record of flow 200 was not taken");
    progress($sformatf("flow 200 record taken at %0.1f ns, tick %0d; output held for three tick periods",
                       $realtime, ticks_seen));
    idle($rtoi(3300.0 / period_ns));
    ready_mode = 0;

    wait_timeouts(6000.0, "timeout of flow 200");

    // Each round returns its credit while slice 0 is idle, so more rounds than credits show a lost one
    progress("slice 0 idle with its word in the merge queue or the FIFO, then out_ready rises");
    idle_behind_output(8, 1'b1);
    idle_behind_output(3, 1'b0);
    for (int n = 1; n < 8; n++) set_policy(4 * (70 + n), 1'b1, 255, 65535);
    for (int n = 0; n < 24; n++) begin
      f = 4 * (70 + n % 8);
      seg(f, next_seq[f], 100, n % 3 == 2 ? (ACK | PSH) : ACK);
      next_seq[f] += 100;
    end
    read_register(ADDR_SLICE_BASE + 16'h00);
    read_register(ADDR_SLICE_BASE + 16'h01);
    read_register(ADDR_SLICE_BASE + 16'h02);
    drain(1000, "slice 0 after the idle rounds");
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Slots and references exhausted, with back-to-back arrivals
  // Hold segments in slice 0 flows 0, 4, ... 124 until only the given number of references is free
  task automatic fill_slice0(int leave);
    int f;
    drain(1000, "settle before filling slice 0");
    for (int r = 0; r < 32 && model.free_references(0) > leave; r++) begin
      f = 4 * r;
      if (!model.state(f).has_expected) seg(f, 32'(r) << 24, 100);
      while (model.state(f).held.size() < SLOTS && model.free_references(0) > leave) begin
        seg(f, held_end(f) + 100, 100);
      end
    end
    if (model.free_references(0) != leave) error("test: slice 0 could not be filled");
  endtask

  // A slice 0 flow with held segments whose fill releases them
  function automatic int holder();
    for (int r = 0; r < 32; r++) begin
      if (model.state(4 * r).held.size() > 0) return 4 * r;
    end
    return 0;
  endfunction

  task automatic fill_holder(int f);
    seg(f, model.state(f).expected, int'(model.state(f).held[0].seq - model.state(f).expected));
  endtask

  // The words of the flow carry exactly the handles of its segments, each once
  task automatic expect_handles(string what, int flow, segment_t sent [$]);
    int count [logic [39:0]];
    foreach (sent[i]) count[sent[i].handle] = 1;
    foreach (seen[flow][i]) begin
      if (seen[flow][i][WORD_KIND_HI:WORD_KIND_LO] == WORD_SEGMENT) begin
        if (!count.exists(seen[flow][i][WORD_HANDLE_HI:WORD_HANDLE_LO])) begin
          error($sformatf("%s: word with a handle that is not the flow's own: %s", what, word_text(seen[flow][i])));
        end else if (count[seen[flow][i][WORD_HANDLE_HI:WORD_HANDLE_LO]] == 0) begin
          error($sformatf("%s: handle given twice: %s", what, word_text(seen[flow][i])));
        end else begin
          count[seen[flow][i][WORD_HANDLE_HI:WORD_HANDLE_LO]] = 0;
        end
      end
    end
    foreach (sent[i]) begin
      if (count[sent[i].handle] != 0) error($sformatf("%s: no word for the segment at %0d", what, sent[i].seq));
    end
  endtask

  function automatic string outcome_of(int flow, segment_t s);
    foreach (seen[flow][i]) begin
      if (seen[flow][i][WORD_KIND_HI:WORD_KIND_LO] == WORD_SEGMENT
          && seen[flow][i][WORD_HANDLE_HI:WORD_HANDLE_LO] == s.handle) begin
        if (seen[flow][i][WORD_PASS]) begin
          return $sformatf("passed, cause %s", cause_name(seen[flow][i][WORD_CAUSE_HI:WORD_CAUSE_LO]));
        end
        return "held, then coalesced";
      end
    end
    return "no word";
  endfunction

  // A releases five segments, and B of the same slice holds one in the next cycle, possibly on a reference that
  // A's release has just freed
  task automatic reuse_after_release(int a, int b, int gap, bit exact);
    segment_t sa [$];
    segment_t sb [$];
    string what;
    what = $sformatf("reference reuse, B %0d cycles after A's fill%s", gap + 1,
                     text_if(exact, "", ", references exhausted"));
    watch(a);
    watch(b);
    seg(b, 0, 1000);
    sb.push_back(last_segment);
    seg(a, 0, 1000);
    sa.push_back(last_segment);
    for (int n = 5; n >= 2; n--) begin
      seg(a, 32'(1000 * n), 1000);
      sa.push_back(last_segment);
    end
    seg(a, 1000, 1000);
    sa.push_back(last_segment);
    idle(gap);
    seg(b, 3000, 1000);
    sb.push_back(last_segment);
    seg(b, 1000, 2000);
    sb.push_back(last_segment);
    flush_flow(a);
    flush_flow(b);
    drain(600, what);
    progress($sformatf("%s: B's segment at 3000 %s", what, outcome_of(b, sb[1])));
    expect_handles({what, ", flow A"}, a, sa);
    expect_handles({what, ", flow B"}, b, sb);
    if (exact) begin
      expect_words({what, ", flow A"}, a, '{opening(a, sa[0]), joining(a, sa[5]), joining(a, sa[4]), joining(a, sa[3]),
                                              joining(a, sa[2]), joining(a, sa[1]),
                                              close_word(CAUSE_COMMAND, totals(6, 6000), 9'(a))});
      expect_words({what, ", flow B"}, b, '{opening(b, sb[0]), joining(b, sb[2]), joining(b, sb[1]),
                                              close_word(CAUSE_COMMAND, totals(3, 4000), 9'(b))});
    end else begin
      watched[a] = 1'b0;
      watched[b] = 1'b0;
    end
  endtask

  // Sixteen fills in a row release 144 words from one slice while in-order records keep coming
  bit backlog_stop;
  bit backlog_stopped;

  task automatic backlog_stream();
    int f;
    int n;
    for (int r = 0; r < REFERENCES / SLOTS; r++) seg(4 * r, (32'(r) << 20) + 100, 100);
    n = 0;
    while (!backlog_stop) begin
      f = 4 * (REFERENCES / SLOTS + n % (128 - REFERENCES / SLOTS));
      seg(f, model.state(f).has_expected ? model.state(f).expected : next_seq[f], 100);
      n += 1;
    end
    backlog_stopped = 1'b1;
  endtask

  // Bound on the cycles with in_ready low once held words leave, as Release backlog in Interface gives it
  localparam int BACKLOG_SLACK = 4;

  function automatic int backlog_bound(int held, int slack, int stalls);
    return (held > slack ? held - slack : 0) + stalls;
  endfunction

  task automatic output_backlog();
    int low_mark;
    int accepted_mark;
    int low;
    int f;
    int held;
    int released;
    int stall_mark;
    int stalls;
    int slack;
    int bound;
    for (int r = 0; r < 128; r++) set_policy(4 * r, 1'b1, 255, 65535);
    flush_all_flows();
    drain(2000, "before the backlog");
    for (int r = 0; r < REFERENCES / SLOTS; r++) begin
      f = 4 * r;
      seg(f, 32'(r) << 20, 100);
      for (int k = 0; k < SLOTS; k++) seg(f, (32'(r) << 20) + 32'(200 + 100 * k), 100);
    end
    drain(1000, "holds before the backlog");
    if (model.free_references(0) != 0) error($sformatf("test: slice 0 has %0d free references, not 0",
                                                       model.free_references(0)));
    held = REFERENCES - model.free_references(0);
    released = held + REFERENCES / SLOTS;
    low_mark = in_ready_low_cycles;
    accepted_mark = accepted_count;
    stall_mark = out_stall_cycles;
    backlog_stop = 1'b0;
    backlog_stopped = 1'b0;
    fork
      backlog_stream();
    join_none
    repeat (300) @(posedge clk);
    low = in_ready_low_cycles - low_mark;
    progress($sformatf("backlog: in_ready low %0d of 300 cycles, %0d records taken", low,
                       accepted_count - accepted_mark));
    $display("FIGURE backlog_stall_cycles %0d", low);

    // Check the stall against the bound; +backlog_slack=N tightens the bound to see the check fail
    if (!$value$plusargs("backlog_slack=%d", slack)) slack = BACKLOG_SLACK;
    stalls = out_stall_cycles - stall_mark;
    bound = backlog_bound(held, slack, stalls);
    progress($sformatf("backlog: %0d words released, %0d of them held, %0d output stalls, bound %0d cycles",
                       released, held, stalls, bound));
    if (low > bound) error($sformatf("backlog: in_ready low %0d cycles after %0d words released, above the bound of %0d",
                                     low, released, bound));
    @(negedge clk);
    backlog_stop = 1'b1;
    wait (backlog_stopped);
    if (low >= 300) error("backlog: the engine took no record for 300 cycles");
    drain(2000, "backlog words");
  endtask

  // Hold 128 segments in slice 0 with no reservation in flight, so that the free map hands out references in
  // order, then release the one held in the given place. Once the slice has drained, exactly one reference is
  // free, and the flow rules hold the next arrival that would be held.
  task automatic open_alone(int f);
    seg(f, model.state(f).has_expected ? model.state(f).expected : next_seq[f], 100);
    idle(6);
  endtask

  task automatic hold_on_last_reference(int place);
    int bulk [16];
    int single;
    int probe;
    int next_bulk;
    segment_t arrival;
    string what;
    what = $sformatf("hold on the last free reference, hold %0d released", place);
    single = 4 * 100;
    probe = 4 * 101;
    foreach (bulk[i]) bulk[i] = 4 * (104 + i);
    set_policy(single, 1'b1, 255, 65535);
    set_policy(probe, 1'b1, 255, 65535);
    foreach (bulk[i]) set_policy(bulk[i], 1'b1, 255, 65535);
    flush_all_flows();
    drain(2000, {what, ": before"});
    if (model.free_references(0) != REFERENCES) error($sformatf("test: %s: slice 0 starts with %0d free references",
                                                                what, model.free_references(0)));

    // Open every flow
    foreach (bulk[i]) open_alone(bulk[i]);
    open_alone(single);
    open_alone(probe);

    // Hold one segment at a time
    next_bulk = 0;
    for (int n = 0; n < REFERENCES; n++) begin
      if (n == place) begin
        seg(single, held_end(single) + 100, 100);
      end else begin
        if (model.state(bulk[next_bulk]).held.size() >= SLOTS) next_bulk += 1;
        seg(bulk[next_bulk], held_end(bulk[next_bulk]) + 100, 100);
      end
      idle(6);
    end
    if (model.free_references(0) != 0) error($sformatf("test: %s: %0d references still free", what,
                                                       model.free_references(0)));

    // Free the one reference and let the slice drain
    fill_holder(single);
    drain(1000, {what, ": release"});
    idle(20);
    read_register(ADDR_SLICE_BASE + 16'h02);
    drain(300, {what, ": FREE read"});

    watch(probe);
    seg(probe, model.state(probe).expected + 100, 100);
    arrival = last_segment;
    idle(20);
    fill_holder(probe);
    drain(300, what);
    if (outcome_of(probe, arrival) != "held, then coalesced") begin
      error($sformatf("%s: the arrival was %s, though one reference was free", what, outcome_of(probe, arrival)));
    end
    progress($sformatf("%s: the arrival was %s", what, outcome_of(probe, arrival)));
    watched[probe] = 1'b0;
    seen[probe].delete();
    flush_all_flows();
    drain(2000, {what, ": after"});
  endtask

  task automatic test_exhaust();
    int last_free [3] = '{42, 0, 127};
    int f;
    int h;
    int x;
    int y;
    for (int r = 0; r < 64; r++) begin
      set_policy(4 * r, 1'b1, 255, 65535);
      set_policy(4 * r + 3, 1'b1, 255, 65535);
    end
    idle(20);
    x = 4 * 40;
    y = 4 * 41;

    progress("last reference taken, then none, back to back");
    fill_slice0(1);
    read_register(ADDR_SLICE_BASE + 2);
    seg(x, 1000, 100);
    seg(x, 1200, 100);
    seg(x, 1300, 100);
    seg(x, 1400, 100);
    seg(x, 1600, 100);
    read_register(ADDR_SLICE_BASE + 2);
    seg(x, 1500, 100);
    read_register(ADDR_SLICE_BASE + 2);

    progress("no reference free: a resource flush, then a fresh start of the same flow");
    fill_slice0(0);
    seg(x, 2000, 100);
    seg(x, 2200, 100);
    seg(x, 2300, 100);
    seg(x, 2500, 100);
    seg(x, 2400, 100);
    read_register(ADDR_SLICE_BASE + 2);

    progress("a fill frees references and another flow holds at once");
    seg(y, 8000, 100);
    h = holder();
    fill_holder(h);
    seg(y, 8200, 100);
    seg(y, 8300, 100);
    seg(y, 8500, 100);
    read_register(ADDR_SLICE_BASE + 2);
    fill_slice0(0);
    h = holder();
    fill_holder(h);
    seg(x, model.state(x).expected + 100, 100);
    seg(y, model.state(y).expected + 1000, 100);
    fill_slice0(0);
    seg(y, model.state(y).expected, 100);
    seg(x, model.state(x).expected + 300, 100);
    read_register(ADDR_SLICE_BASE + 2);

    progress("flush commands at exhaustion, back to back with arrivals");
    fill_slice0(0);
    seg(x, model.state(x).expected + 200, 100);
    flush_flow(holder());
    seg(x, model.state(x).expected + 400, 100);
    seg(x, model.state(x).expected + 500, 100);
    read_register(ADDR_SLICE_BASE + 2);
    fill_slice0(0);
    seg(x, model.state(x).expected + 300, 100);
    flush_flow(x);
    read_register(ADDR_SLICE_BASE + 2);
    fill_slice0(0);
    h = holder();
    flush_flow(h);
    for (int n = 0; n < SLOTS + 2; n++) seg(y, model.state(y).expected + 200 + 32'(n * 100), 100);
    read_register(ADDR_SLICE_BASE + 2);

    progress("slots exhausted in slice 3");
    for (int r = 0; r < 4; r++) begin
      f = 4 * r + 3;
      seg(f, 1000, 100);
      for (int n = 0; n < SLOTS; n++) seg(f, 1200 + 32'(n * 100), 100);
      case (r)
        0: begin
          seg(f, 3000, 100);
          seg(f, 3100, 100);
        end
        1: begin
          seg(f, 1100, 100);
          seg(f, 2200, 100);
          seg(f, 2100, 100);
        end
        2: begin
          seg(f, 1100, 50);
          seg(f, 1150, 50);
          seg(f, 2400, 100);
        end
        default: begin
          seg(f, 2100, 100);
          seg(f, 1150, 50);
          seg(f, 1100, 50);
        end
      endcase
      read_register(ADDR_SLICE_BASE + 16'h32);
    end

    progress("every reference of slice 3 held, then arrivals back to back");
    for (int r = 16; r < 60; r++) begin
      f = 4 * r + 3;
      seg(f, 1000, 100);
      for (int n = 0; n < SLOTS && model.free_references(3) > 0; n++) seg(f, 1200 + 32'(n * 100), 100);
      if (model.free_references(3) == 0) break;
    end
    seg(4 * 60 + 3, 500, 100);
    seg(4 * 60 + 3, 700, 100);
    seg(4 * 60 + 3, 600, 100);
    seg(4 * 60 + 3, 900, 100);
    read_register(ADDR_SLICE_BASE + 16'h32);
    read_register(ADDR_SLICE_BASE + 16'h02);
    read_register(ADDR_SLICE_BASE + 16'h31);
    read_register(ADDR_SLICE_BASE + 16'h01);
    read_register(ADDR_SLICE_BASE + 16'h30);

    progress("reference reuse after a five-segment release");
    flush_all_flows();
    drain(2000, "before the reuse cases");
    for (int gap = 0; gap < 2; gap++) reuse_after_release(168 + 8 * gap, 172 + 8 * gap, gap, 1'b1);
    for (int gap = 0; gap < 4; gap++) begin
      fill_slice0(4);
      reuse_after_release(200 + 8 * gap, 204 + 8 * gap, 2 * gap, 1'b0);
    end

    progress("output backlog of one slice");
    output_backlog();

    progress("a hold on the one free reference of a drained slice");
    foreach (last_free[i]) hold_on_last_reference(last_free[i]);
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Registers, unmapped addresses and reserved records

  // Offer one record and count the cycles in which it found in_ready low; the first such cycle of the pattern is
  // kept, counted from 1
  task automatic offer_counted(logic [127:0] r, longint start_cycle, inout int low, inout longint first_low);
    int low_mark;
    longint offered;
    low_mark = in_ready_low_cycles;
    offered = cycle + 1 - start_cycle;
    send(r);
    if (in_ready_low_cycles != low_mark && first_low < 0) first_low = offered;
    low += in_ready_low_cycles - low_mark;
  endtask

  // POLICY reads between in-order segments of one flow, one record per cycle with out_ready high: the engine takes
  // one record per cycle and no held word is waiting, so in_ready must stay high throughout
  task automatic reads_among_segments(int f);
    localparam int BLOCKS = 10;
    localparam int RUN = 6;
    localparam int MIXED = 2000;
    longint start_cycle;
    longint first_low;
    int block_low;
    int mixed_low;
    int segments;
    int reads;
    logic [31:0] seq;
    seq = 32'h3000_0000;
    segments = 0;
    reads = 0;
    flush_all_flows();
    drain(3000, "before the reads among segments");
    set_policy(f, 1'b1, 255, 65535);

    // Make a read response the last word out, as it is after a core reset, because whether the pattern stalls
    // depends on which source the output served last
    read_register(ADDR_ID);
    drain(200, "identification read before the reads among segments");
    idle(40);
    if (!in_ready) error("test: in_ready low with the engine idle");

    // Ten blocks of six segments and six reads
    progress($sformatf("blocks of %0d segments and %0d POLICY reads of flow %0d", RUN, RUN, f));
    start_cycle = cycle;
    first_low = -1;
    block_low = 0;
    for (int b = 0; b < BLOCKS; b++) begin
      for (int n = 0; n < RUN; n++) begin
        offer_counted(segment_record(9'(f), seq, 16'd100, new_handle(), ACK, filler()), start_cycle, block_low,
                      first_low);
        seq += 100;
        segments += 1;
      end
      for (int n = 0; n < RUN; n++) begin
        offer_counted(read_record(16'(f), 8'(next_tag), filler()), start_cycle, block_low, first_low);
        next_tag += 1;
        reads += 1;
      end
    end
    progress($sformatf("blocks: in_ready low on %0d cycles while %0d records were offered, the first on cycle %0d",
                       block_low, 2 * RUN * BLOCKS, first_low));

    // Segments and reads at random, half each
    mixed_low = 0;
    first_low = -1;
    start_cycle = cycle;
    for (int n = 0; n < MIXED; n++) begin
      if (rng.chance(1, 2)) begin
        offer_counted(segment_record(9'(f), seq, 16'd100, new_handle(), ACK, filler()), start_cycle, mixed_low,
                      first_low);
        seq += 100;
        segments += 1;
      end else begin
        offer_counted(read_record(16'(f), 8'(next_tag), filler()), start_cycle, mixed_low, first_low);
        next_tag += 1;
        reads += 1;
      end
    end
    progress($sformatf("random mix: in_ready low on %0d cycles while %0d records were offered, the first on cycle %0d",
                       mixed_low, MIXED, first_low));
    if (block_low + mixed_low > 0) begin
      error($sformatf("in_ready fell on %0d cycles among %0d segments and %0d POLICY reads with out_ready high",
                      block_low + mixed_low, segments, reads));
    end
    flush_flow(f);
    drain(3000, "reads among segments");
  endtask

  task automatic test_config();
    segment_t openers [FLOWS];
    logic [15:0] unmapped [16] = '{16'h0202, 16'h0203, 16'h02FF, 16'h0303, 16'h030F, 16'h0313, 16'h0323,
                                 16'h0333, 16'h033F, 16'h0340, 16'h0350, 16'h03FF, 16'h0400, 16'h1000,
                                 16'h8000, 16'hFFFF};
    int f;
    int k;
    int mark;
    progress("identification and unwritten policies");
    read_register(ADDR_ID);
    send(write_record(ADDR_ID, 32'hFFFF_FFFF, filler()));
    read_register(ADDR_ID);
    read_register(16'h0000);
    read_register(16'h01FF);
    read_register(16'h0155);
    read_register(ADDR_FLUSH);
    read_slices();

    progress("policy writes and reads");
    send(write_record(16'h0000, 32'hDEAD_BEEF, filler()));
    read_register(16'h0000);
    send(write_record(16'h01FF, 32'h1234_5678, filler()));
    send(write_record(16'h01FF, 32'h8765_4321, filler()));
    read_register(16'h01FF);
    for (int i = 0; i < 40; i++) begin
      f = rng.range(0, FLOWS - 1);
      if (rng.chance(1, 2)) send(write_record(16'(f), rng.word32(), filler()));
      read_register(16'(f));
    end
    for (int i = 0; i < 32; i++) read_register(16'(i));

    progress("writes to read-only and unmapped addresses");
    for (int k2 = 0; k2 < SLICES; k2++) begin
      send(write_record(ADDR_SLICE_BASE + 16'(16 * k2), 32'h5, filler()));
      send(write_record(ADDR_SLICE_BASE + 16'(16 * k2 + 2), 32'h7, filler()));
    end
    foreach (unmapped[i]) send(write_record(unmapped[i], rng.word32(), filler()));
    read_slices();
    read_register(ADDR_ID);

    progress("reads of unmapped addresses");
    foreach (unmapped[i]) read_register(unmapped[i]);
    read_register(ADDR_FLUSH);

    progress("reserved records");
    for (int i = 0; i < 8; i++) begin
      logic [127:0] r;
      r = rng.word128();
      r[127:126] = 2'd3;
      send(r);
    end
    read_slices();

    progress("policy changes between segments");
    for (int k2 = 0; k2 < SLICES; k2++) begin
      f = 8 + k2;
      set_policy(f, 1'b1, 255, 65535);
      seg(f, 1000, 100);
      read_register(16'(f));
      seg(f, 1100, 100);
      set_policy(f, 1'b0, 255, 65535);
      seg(f, 1200, 100);
      set_policy(f, 1'b1, 255, 150);
      seg(f, 1300, 100);
      seg(f, 1400, 100);
      seg(f, 1600, 100);
      read_register(ADDR_SLICE_BASE + 16'(16 * k2 + 2));
      read_register(ADDR_SLICE_BASE + 16'(16 * k2));
      seg(f, 1700, 100);
      read_register(ADDR_SLICE_BASE + 16'(16 * k2 + 1));
      read_register(ADDR_SLICE_BASE + 16'(16 * k2 + 2));
      flush_flow(f);
      read_register(ADDR_SLICE_BASE + 16'(16 * k2 + 1));
      read_register(ADDR_SLICE_BASE + 16'(16 * k2 + 2));
    end

    progress("slice register reads inside traffic");
    for (int i = 64; i < 128; i++) set_policy(i, 1'b1, 255, 4000);
    for (int n = 0; n < 1500; n++) begin
      case (rng.range(0, 9))
        0: begin
          k = rng.range(0, SLICES - 1);
          read_register(ADDR_SLICE_BASE + 16'(16 * k + rng.range(0, 2)));
        end
        1: read_register(rng.chance(1, 2) ? ADDR_ID : 16'(rng.range(0, 200)));
        2: begin
          if (rng.chance(1, 4)) send(write_record(16'(rng.range(64, 127)), policy_word(1'b1, 255, rng.range(0, 6000)),
                                                  filler()));
          else if (rng.chance(1, 3)) flush_flow(rng.range(64, 127));
          else read_register(unmapped[rng.range(0, 15)]);
        end
        default: random_segment(rng.range(64, 127), 20, 3, 3, 1, 3);
      endcase
    end

    // A countdown past 128 that loses a high bit makes its flow due within a few ticks
    progress("timeouts of 129 to 136 ticks on every row stay quiet for five ticks");
    flush_all_flows();
    drain(3000, "before the long timeouts");
    check_deadlines = 1'b1;
    for (int f = 0; f < FLOWS; f++) set_policy(f, 1'b1, 129 + (f / 4) % 8, 65535);
    for (int f = 0; f < FLOWS; f++) seg(f, model.state(f).has_expected ? model.state(f).expected : next_seq[f], 100);
    mark = ticks_seen;
    while (ticks_seen < mark + 5) idle(1);

    // A countdown that stalls on an odd value never makes its flow due, so every row must time out at 1 and 3 ticks
    progress("timeouts of 1 and 3 ticks on every row close every flow");
    flush_all_flows();
    drain(3000, "before the short timeouts");
    for (int f = 0; f < FLOWS; f++) set_policy(f, 1'b1, (f / 4) % 2 ? 3 : 1, 65535);
    for (int f = 0; f < FLOWS; f++) begin
      watch(f);
      seg(f, model.state(f).has_expected ? model.state(f).expected : next_seq[f], 100);
      openers[f] = last_segment;
    end
    wait_timeouts(20000.0, "short timeouts on every row");
    drain(3000, "short timeouts on every row");
    k = 0;
    for (int f = 0; f < FLOWS; f++) begin
      if (seen[f].size() != 2 || seen[f][0] !== opening(f, openers[f]) ||
          seen[f][1] !== close_word(CAUSE_TIMEOUT, totals(1, 100), 9'(f))) begin
        if (k < 8) error($sformatf("short timeout of flow %0d: %0d words, the last %s", f, seen[f].size(),
                                   seen[f].size() ? word_text(seen[f][$]) : "none"));
        k += 1;
      end
      watched[f] = 1'b0;
      seen[f].delete();
    end
    progress($sformatf("short timeouts: %0d of %0d flows without their timeout close", k, FLOWS));
    if (k != 0) error($sformatf("%0d flows gave no timeout close", k));

    reads_among_segments(4 * 9 + 2);
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Core reset in mid-traffic
  task automatic core_reset_pulse(realtime offset_ns, int hold_cycles, logic [127:0] first_record);
    @(posedge clk);
    #(offset_ns);
    ready_before_reset = in_ready === 1'b1;
    valid_before_reset = out_valid === 1'b1;
    rst_n = 1'b0;
    progress($sformatf("core reset asserted %0.0f%% into the cycle", 100.0 * offset_ns / period_ns));

    // Keep offering records until the ports must be low, as a parser that cannot see the reset would
    repeat (RESET_PORT_EDGES + 1) @(negedge clk);
    abort_send = 1'b1;
    progress($sformatf("in_ready high on %0d and out_valid on %0d of the %0d edges after rst_n fell", reset_ready_edges,
                       reset_valid_edges, RESET_PORT_EDGES));
    progress($sformatf("%0d records dropped and %0d words judged after rst_n fell", reset_records.size(), reset_words));
    repeat (hold_cycles - RESET_PORT_EDGES - 1) @(negedge clk);
    wait (!sender_busy);
    abort_send = 1'b0;
    in_valid = 1'b0;
    #(period_ns * 0.29);
    core_reset_release();
    progress("core reset released");
    // The first record waits at the port, so it is taken in the first cycle in_ready is high
    @(negedge clk);
    send(first_record);
  endtask

  // Offer in-order segments of a group of flows, one record per cycle, until the sender is stopped
  task automatic in_order_stream(int first_flow, int count);
    int f;
    for (int n = 0; !abort_send; n++) begin
      f = first_flow + n % count;
      seg(f, next_seq[f], 100);
      next_seq[f] += 100;
    end
    sender_busy = 1'b0;
  endtask

  // Points of the cycle, after a rising edge of clk, at which rst_n falls
  real reset_fractions [5] = '{0.05, 0.30, 0.50, 0.87, 0.96};

  // Assert rst_n alone while records are taken and words leave on every edge. The records taken after rst_n fell
  // must leave nothing behind, so the next in-order segment of each of their flows opens a new aggregate.
  task automatic reset_in_flowing_traffic(real fraction);
    localparam int FIRST_FLOW = 16;
    localparam int STREAM_FLOWS = 16;
    int steady;
    int f;
    int flows [$];
    segment_t openers [$];
    logic [127:0] dropped [$];
    string what;
    what = $sformatf("reset %0.0f%% into the cycle", 100.0 * fraction);
    ready_mode = 0;
    for (int i = 0; i < STREAM_FLOWS; i++) set_policy(FIRST_FLOW + i, 1'b1, 255, 65535);

    // Fill the pipeline
    sender_busy = 1'b1;
    fork
      in_order_stream(FIRST_FLOW, STREAM_FLOWS);
    join_none
    steady = 0;
    for (int n = 0; n < 200 && steady < 24; n++) begin
      @(negedge clk);
      steady = in_ready === 1'b1 && out_valid === 1'b1 ? steady + 1 : 0;
    end
    if (steady < 24) error($sformatf("test: %s: in_ready and out_valid were not both high for 24 cycles", what));

    core_reset_pulse(period_ns * fraction, 20, write_record(16'(FIRST_FLOW), policy_word(1'b1, 255, 65535),
                                                            filler()));
    dropped = reset_records;

    // Judge the edges before the ports fell
    if (!ready_before_reset || !valid_before_reset) begin
      error($sformatf("test: %s: in_ready %b and out_valid %b as rst_n fell, both must be high", what,
                      ready_before_reset, valid_before_reset));
    end
    if (reset_ready_edges != RESET_PORT_EDGES) begin
      error($sformatf("%s: in_ready high on %0d of the %0d edges before it falls, so records were refused early",
                      what, reset_ready_edges, RESET_PORT_EDGES));
    end
    if (reset_valid_edges != RESET_PORT_EDGES) begin
      error($sformatf("%s: out_valid high on %0d of the %0d edges before it falls, so words were held back early",
                      what, reset_valid_edges, RESET_PORT_EDGES));
    end
    if (dropped.size() != reset_ready_edges || reset_words != reset_valid_edges) begin
      error($sformatf("test: %s: %0d records and %0d words moved on edges with both handshakes high, not %0d and %0d",
                      what, dropped.size(), reset_words, reset_ready_edges, reset_valid_edges));
    end

    // Continue each flow that lost a record in the reset
    for (int i = 1; i < STREAM_FLOWS; i++) set_policy(FIRST_FLOW + i, 1'b1, 255, 65535);
    foreach (dropped[i]) begin
      f = int'(dropped[i][REC_FLOW_HI:REC_FLOW_LO]);
      flows.push_back(f);
      watch(f);
      seg(f, dropped[i][REC_SEQ_HI:REC_SEQ_LO] + 32'(dropped[i][REC_LENGTH_HI:REC_LENGTH_LO]), 100);
      openers.push_back(last_segment);
      flush_flow(f);
    end
    read_slices();
    drain(1000, what);
    foreach (flows[i]) begin
      expect_words($sformatf("%s: segment after the one taken in the reset", what), flows[i],
                   '{opening(flows[i], openers[i]), close_word(CAUSE_COMMAND, totals(1, 100), 9'(flows[i]))});
    end
  endtask

  task automatic test_core_reset();
    int f;
    int g;
    segment_t first;
    segment_t held;
    logic [127:0] words [$];
    for (int i = 0; i < 64; i++) set_policy(i, 1'b1, 255, 65535);
    idle(10);

    progress("traffic with holes, then a reset during streaming");
    f = 5;
    g = 6;
    seg(f, 1000, 100);
    seg(f, 1200, 100);
    seg(f, 1300, 100);
    seg(g, 500, 100);
    seg(g, 700, 100);
    ready_mode = 1;
    ready_percent = 60;
    sender_busy = 1'b1;
    fork
      begin
        while (!abort_send) random_segment(rng.range(0, 63), 20, 1, 1, 0, 1);
        sender_busy = 1'b0;
      end
    join_none
    idle(350);
    core_reset_pulse(period_ns * 0.41, 20, write_record(16'(f), policy_word(1'b1, 255, 65535), filler()));
    ready_mode = 0;
    // The hole fill of a flow from before the reset opens a new aggregate and releases nothing
    seg(f, 1100, 100);
    read_register(ADDR_SLICE_BASE + 16'h12);
    read_register(ADDR_SLICE_BASE + 16'h10);
    read_register(16'(g));
    seg(g, 600, 100);
    seg(f, 1300, 100);
    seg(f, 1200, 100);
    read_slices();
    drain(1000, "after the first reset");

    progress("reset with the FIFO full");
    for (int i = 0; i < 64; i++) set_policy(i, 1'b1, 255, 65535);
    ready_mode = 4;
    sender_busy = 1'b1;
    fork
      begin
        while (!abort_send) random_segment(rng.range(0, 63), 15, 1, 1, 0, 1);
        sender_busy = 1'b0;
      end
    join_none
    idle(400);
    if (in_ready) error("test: in_ready still high with out_ready held low");
    core_reset_pulse(period_ns * 0.77, 16, read_record(ADDR_ID, 8'hC3, filler()));
    ready_mode = 0;
    read_register(ADDR_SLICE_BASE + 16'h02);
    read_register(16'h0005);
    seg(5, 1500, 100);
    read_slices();
    drain(1000, "after the second reset");

    progress("reset with records in flight, first record a segment");
    for (int i = 0; i < 16; i++) set_policy(i, 1'b1, 255, 65535);
    for (int i = 0; i < 16; i++) seg(i, 100, 100);
    for (int i = 0; i < 16; i++) seg(i, 300, 100);
    core_reset_pulse(period_ns * 0.13, 18, segment_record(9'd3, 32'd200, 16'd100, new_handle(), ACK, filler()));
    set_policy(3, 1'b1, 255, 65535);
    seg(3, 300, 100);
    seg(3, 200, 100);
    seg(3, 250, 50);

    progress("core reset while the slices are idle, then records at once");
    flush_all_flows();
    drain(1000, "before the idle reset");
    idle(300);
    first = '{seq: 32'd7000, length: 16'd100, handle: new_handle(), flags: ACK};
    watch(8);
    core_reset_pulse(period_ns * 0.52, 17, segment_record(9'd8, first.seq, first.length, first.handle, first.flags,
                                                           filler()));
    set_policy(8, 1'b1, 255, 65535);
    set_policy(12, 1'b1, 255, 65535);
    seg(8, 7100, 100);
    words.push_back(passing(8, first, CAUSE_POLICY));
    words.push_back(opening(8, last_segment));
    seg(8, 7300, 100);
    held = last_segment;
    seg(12, 900, 100);
    seg(8, 7200, 100);
    words.push_back(joining(8, last_segment));
    words.push_back(joining(8, held));
    seg(12, 1000, 100, ACK | PSH);
    read_register(ADDR_SLICE_BASE + 16'h02);
    drain(1000, "after the idle reset");
    expect_words("records right after a core reset of idle slices", 8, words);

    progress("core reset while slice 0 is idle with its word behind a full FIFO");
    ready_mode = 4;
    fill_fifo();
    seg(8, 7400, 100, ACK | PSH);
    idle(300);
    core_reset_pulse(period_ns * 0.66, 16, segment_record(9'd8, 32'd9000, 16'd100, new_handle(), ACK, filler()));
    ready_mode = 0;
    set_policy(8, 1'b1, 255, 65535);
    for (int n = 0; n < 20; n++) seg(4 * (n % 5) + 16, 32'(n) << 8, 100);
    for (int n = 0; n < 12; n++) seg(8, 32'd9100 + 32'(100 * n), 100);
    read_register(ADDR_SLICE_BASE + 16'h00);
    drain(1000, "after the reset behind a full FIFO");

    progress("core reset alone at points across the cycle, with a record and a word on every edge");
    foreach (reset_fractions[i]) reset_in_flowing_traffic(reset_fractions[i]);

    // Ticks kept running through the core resets
    progress("timeout after the core resets");
    check_deadlines = 1'b1;
    set_policy(7, 1'b1, 1, 65535);
    seg(7, 100, 100);
    wait_timeouts(3000.0, "timeout after reset");

    // A countdown that drifts can land inside one window by chance, so every row gets a second, longer one
    timeouts_on_every_row(9, 14000.0, "second timeouts on every row");
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Time the timeout close of a one-tick flow after a running tick and after the first tick that follows a
  // reference reset. The first tick comes 100 ref_clk cycles after the release, like every later tick after the
  // one before it, so both closes must trail their toggle edge by the same time, apart from the synchronizer.
  // The tick passes three synchronizer stages, the top's register and the slice's input register, and the flush
  // then needs as many edges from S1 to out_data as a segment does, so its close leaves at least 12 edges after
  // the toggle edge
  function automatic void check_tick_delay(string what, realtime delay_ns);
    if (delay_ns < 11.0 * period_ns) begin
      error($sformatf("%s: timeout close %0.1f ns after the toggle edge that made its flow due, sooner than 12 edges",
                      what, delay_ns));
    end
  endfunction

  task automatic first_tick_phase();
    int f;
    int mark;
    realtime running_delay;
    realtime first_delay;
    segment_t opener;
    f = 52;
    progress("first tick after a reference reset against a running tick");
    set_policy(f, 1'b1, 1, 65535);
    wait_timeouts(4000.0, "before the first-tick case");
    flush_all_flows();
    drain(2000, "before the first-tick case");

    // Measure after a running tick
    mark = ticks_since_release;
    while (ticks_since_release == mark) idle(1);
    idle($rtoi(100.0 / period_ns));
    watch(f);
    seg(f, 32'h0BAD_0000, 100);
    opener = last_segment;
    mark = ticks_since_release;
    while (ticks_since_release == mark) idle(1);
    while (seen[f].size() < 2 && ticks_since_release == mark + 1) idle(1);
    running_delay = seen_ns[f] - last_nominal_ns;
    check_tick_delay("running tick", running_delay);
    expect_words("timeout close after a running tick", f,
                 '{opening(f, opener), close_word(CAUSE_TIMEOUT, totals(1, 100), 9'(f))});

    // Measure after the first tick that follows the release
    idle(100);
    ref_reset_assert();
    idle($rtoi(300.0 / period_ns));
    watch(f);
    seg(f, 32'h0BAD_1000, 100);
    opener = last_segment;
    idle($rtoi(500.0 / period_ns));
    @(negedge clk);
    #(period_ns * 0.33);
    ref_reset_release();
    progress("reference reset released with a one-tick flow open");
    while (ticks_since_release == 0) idle(1);
    while (seen[f].size() < 2 && ticks_since_release == 1) idle(1);
    first_delay = seen_ns[f] - last_nominal_ns;
    check_tick_delay("first tick after the release", first_delay);
    expect_words("timeout close after the first tick", f,
                 '{opening(f, opener), close_word(CAUSE_TIMEOUT, totals(1, 100), 9'(f))});
    progress($sformatf("close trails its toggle edge by %0.1f ns after a running tick, %0.1f ns after the first",
                       running_delay, first_delay));
    if (first_delay < running_delay - 2.5 * period_ns || first_delay > running_delay + 2.5 * period_ns) begin
      error($sformatf("the first tick after the reference reset is %0.1f ns off the running tick period",
                      first_delay - running_delay));
    end
  endtask

  // Reference reset in mid-traffic with flows one and two ticks short of their timeout
  task automatic test_ref_reset();
    int a;
    int b;
    int c;
    int e;
    int mark;
    check_deadlines = 1'b1;
    for (int i = 0; i < 64; i++) set_policy(i, 1'b1, 255, 65535);
    for (int k = 0; k < 4; k++) begin
      set_policy(32 + k, 1'b1, 2, 65535);
      set_policy(36 + k, 1'b1, 3, 65535);
      set_policy(40 + k, 1'b1, 2, 65535);
      set_policy(44 + k, 1'b1, 1, 65535);
    end
    idle(10);

    // Assert the reset once after an odd and once after an even count of ticks, so that the toggle is cleared
    // from either level
    for (int round = 0; round < 2; round++) begin
      do begin
        mark = ticks_since_release;
        while (ticks_since_release == mark) random_segment(rng.range(0, 31), 10, 0, 0, 0, 0);
      end while (ticks_since_release % 2 != round);
      for (int n = 0; n < $rtoi(100.0 / period_ns); n++) random_segment(rng.range(0, 31), 10, 0, 0, 0, 0);
      progress($sformatf("round %0d: open flows after tick %0d, then wait for one more", round, ticks_since_release));
      for (int k = 0; k < 4; k++) begin
        a = 32 + k;
        b = 36 + k;
        c = 40 + k;
        wait_flushed(a);
        seg(a, 1000, 100);
        seg(b, 1000, 100);
        seg(b, 1200, 100);
        seg(c, 1000, 100, ACK | PSH);
        seg(c, 1200, 100);
      end
      // Wait for the next tick, then to the middle of the tick period
      mark = ticks_since_release;
      while (ticks_since_release == mark) random_segment(rng.range(0, 31), 10, 0, 0, 0, 0);
      if (model.early[32] != 1 || !model.timed[32]) error("test: flow 32 is not one tick short of its timeout");
      for (int n = 0; n < $rtoi(400.0 / period_ns); n++) random_segment(rng.range(0, 31), 10, 0, 0, 0, 0);
      progress($sformatf("reference reset asserted after tick %0d, one tick short", ticks_since_release));
      #(0.113);
      ref_reset_assert();
      for (int n = 0; n < 100; n++) random_segment(rng.range(0, 31), 10, 0, 0, 0, 0);
      // Flows opened while ticks are stopped must wait for ticks to resume
      for (int k = 0; k < 4; k++) begin
        e = 44 + k;
        seg(e, 1000, 100);
      end
      for (int n = 0; n < $rtoi((round == 0 ? 2500.0 : 1300.0) / period_ns); n++) begin
        random_segment(rng.range(0, 31), 10, 0, 0, 0, 0);
      end
      @(negedge clk);
      #(period_ns * 0.21);
      ref_reset_release();
      progress("reference reset released");
      @(negedge clk);
      seg(1, 32'h0DD0_0000, 200);
      for (int n = 0; n < $rtoi(900.0 / period_ns); n++) random_segment(rng.range(0, 31), 10, 0, 0, 0, 0);
      wait_timeouts(4000.0, "timeouts after the reference reset");
    end

    first_tick_phase();

    progress("short reference reset pulse");
    for (int k = 0; k < 4; k++) seg(44 + k, 5000, 100);
    idle(200);
    ref_reset_assert();
    idle($rtoi(200.0 / period_ns));
    ref_reset_release();
    wait_timeouts(3000.0, "timeouts after the short pulse");
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Root clock gates in the idle window. With no op, open flow, output word or credit in a slice, only a pending
  // tick may open its root gate, so every root clock edge must fall within a tick's window at the slice port
  // (counts 97 to 105 of ref_clk) or the few cycles that follow it.
  longint  root_mark [SLICES];
  longint  root_window_edges [SLICES];
  bit      root_judged = 1'b0;

  task automatic root_gate_start();
    root_judged = 1'b0;
    // The sign-off bench may not reach inside the design, so it runs without the probe and says so
    if (gate_cells == 0) begin
      progress("root gate check not run: no probe is bound to a clock-gate cell (make check-root-gate binds one)");
      return;
    end
    for (int k = 0; k < SLICES; k++) begin
      if (root_gates[k] != 1) begin
        error($sformatf("root gate probe: slice %0d shows %0d root gates among %0d clock-gate cells", k,
                        root_gates[k], gate_cells));
      end
      root_mark[k] = root_edges[k];
      root_window_edges[k] = 0;
    end
    root_judged = 1'b1;
  endtask

  task automatic root_gate_watch();
    if (!root_judged) return;
    for (int k = 0; k < SLICES; k++) begin
      if (root_edges[k] != root_mark[k]) begin
        root_window_edges[k] += root_edges[k] - root_mark[k];
        if ($realtime > model.tick_window_end_ns + real'(ROOT_STOP_CYCLES) * period_ns) begin
          error($sformatf("slice %0d: root clock gate open in the idle window away from any tick", k));
        end
        root_mark[k] = root_edges[k];
      end
    end
  endtask

  // A probe that saw no edge at all would pass on a dead clock, so every slice must show its ticks
  task automatic root_gate_finish();
    if (!root_judged) return;
    for (int k = 0; k < SLICES; k++) begin
      progress($sformatf("slice %0d: %0d root clock edges in the idle window", k, root_window_edges[k]));
      if (root_window_edges[k] == 0) error($sformatf("slice %0d: root gate probe saw no tick in the idle window", k));
    end
  endtask

  // ------------------------------------------------------------------
  // Idle window with no arrivals and no open flows
  task automatic test_idle();
    realtime start_ns;
    for (int f = 0; f < 32; f++) set_policy(f, 1'b1, 255, 65535);
    stream(300, 32, 20);
    flush_all_flows();
    drain(2000, "traffic before the idle window");
    read_slices();
    drain(500, "reads before the idle window");
    idle(100);
    start_ns = $realtime;
    $display("FIGURE idle_start_ns %0.1f", start_ns);
    quiet_window = 1'b1;
    root_gate_start();
    for (int n = 0; n < 6000; n++) begin
      @(negedge clk);
      if (out_valid) error("out_valid high in the idle window");
      if (!in_ready) error("in_ready low in the idle window");
      root_gate_watch();
    end
    root_gate_finish();
    quiet_window = 1'b0;
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    progress($sformatf("idle for %0.1f ns with %0d ticks so far", $realtime - start_ns, ticks_seen));
    read_register(ADDR_ID);
    seg(1, 1000, 100);
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Random mixture of every record kind
  task automatic random_record(int flow_lo, int flow_hi);
    int f;
    int k;
    int pick;
    logic [127:0] r;
    pick = rng.range(0, 99);
    f = rng.range(flow_lo, flow_hi);
    if (pick < 82) begin
      if (!flow_blocked(f)) random_segment(f, 20, 3, 3, 1, 2);
    end else if (pick < 86) begin
      send(write_record(16'(f), policy_word(rng.chance(9, 10), 255, rng.range(0, 3) * 3000), filler()));
    end else if (pick < 88) begin
      if (!flow_blocked(f)) flush_flow(f);
    end else if (pick < 93) begin
      k = rng.range(0, SLICES - 1);
      read_register(ADDR_SLICE_BASE + 16'(16 * k + (rng.chance(1, 8) ? rng.range(3, 15) : rng.range(0, 2))));
    end else if (pick < 97) begin
      case (rng.range(0, 3))
        0: read_register(ADDR_ID);
        1: read_register(ADDR_FLUSH);
        2: read_register(16'(f));
        default: read_register(16'(rng.chance(1, 2) ? rng.range(16'h0202, 16'h02FF) : rng.range(16'h0340, 16'hFFFF)));
      endcase
    end else if (pick < 98) begin
      r = rng.word128();
      r[127:126] = 2'd3;
      send(r);
    end else begin
      idle(rng.range(1, 5));
    end
  endtask

  task automatic test_random();
    for (int f = 0; f < 96; f++) begin
      if (rng.chance(15, 16)) set_policy(f, 1'b1, 255, rng.range(0, 3) * 20000);
    end
    progress("random records under random out_ready");
    ready_mode = 3;
    for (int n = 0; n < 2500; n++) random_record(0, 95);
    ready_percent = 70;
    ready_mode = 1;
    for (int n = 0; n < 2500; n++) random_record(0, 95);

    progress("random records with short timeouts");
    ready_mode = 0;
    drain(3000, "before the timeout phase");
    check_deadlines = 1'b1;
    for (int f = 96; f < 128; f++) set_policy(f, 1'b1, rng.range(0, 2), rng.range(1, 4) * 2000);
    for (int n = 0; n < 3000; n++) begin
      random_record(64, 127);
      if (rng.chance(1, 50)) idle(rng.range(10, 200));
    end
    wait_timeouts(4000.0, "random timeouts");
    finish_run();
  endtask

  // ------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.149;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    for (int f = 0; f < FLOWS; f++) next_seq[f] = 32'(f) << 16;
    model = new();
    rng = new(longint'(seed) * 1000 + longint'(test_name.len()));
    ready_rng = new(longint'(seed) + 77);
    $display("[%s] seed %0d, clk period %0.4f ns", test_name, seed, period_ns);
    fork
      run_clock();
      run_ref_clock();
    join_none
    power_on();
    case (test_name)
      "workload":     test_workload();
      "latency":      test_latency();
      "reorder":      test_reorder();
      "order":        test_order();
      "flush":        test_flush();
      "backpressure": test_backpressure();
      "exhaust":      test_exhaust();
      "config":       test_config();
      "core_reset":   test_core_reset();
      "ref_reset":    test_ref_reset();
      "idle":         test_idle();
      "random":       test_random();
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("watchdog: %s still running at %0.0f ns, %0d records, %0d mismatches", test_name, $realtime,
             record_count, errors);
    if (model != null) model.report_outstanding(10);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
