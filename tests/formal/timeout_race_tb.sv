// Timeout race between a slice and its mutant

`timescale 1ns/1ps

module timeout_race_tb;

  import rsc_pkg::*;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  seg_valid = 1'b0;
  logic [OP_WIDTH-1:0]   seg_data = '0;
  logic                  ent_credit = 1'b0;
  logic                  tick = 1'b0;
  logic                  gold_seg_credit;
  logic                  gold_ent_valid;
  logic [WORD_WIDTH-1:0] gold_ent_data;
  logic [7:0]            gold_scan_out;
  logic                  gate_seg_credit;
  logic                  gate_ent_valid;
  logic [WORD_WIDTH-1:0] gate_ent_data;
  logic [7:0]            gate_scan_out;

  rsc_slice u_gold (
    .clk(clk), .rst_n(rst_n), .seg_valid(seg_valid), .seg_data(seg_data), .seg_credit(gold_seg_credit),
    .ent_valid(gold_ent_valid), .ent_data(gold_ent_data), .ent_credit(ent_credit), .tick(tick),
    .scan_en(1'b0), .scan_in(8'd0), .scan_out(gold_scan_out)
  );

  rsc_slice_mutant u_gate (
    .clk(clk), .rst_n(rst_n), .seg_valid(seg_valid), .seg_data(seg_data), .seg_credit(gate_seg_credit),
    .ent_valid(gate_ent_valid), .ent_data(gate_ent_data), .ent_credit(ent_credit), .tick(tick),
    .scan_en(1'b0), .scan_in(8'd0), .scan_out(gate_scan_out)
  );

  always #0.5 clk = !clk;

  // Return each word's credit one cycle later
  always @(posedge clk) begin
    ent_credit <= rst_n && gold_ent_valid;
  end

  // Compare the ports in every cycle of a trial
  int  cycle;
  int  first_difference;
  bit  comparing = 1'b0;

  logic [WORD_WIDTH-1:0] gold_words [$];
  logic [WORD_WIDTH-1:0] gate_words [$];

  always @(negedge clk) begin
    if (comparing) begin
      cycle += 1;
      if (gold_ent_valid) gold_words.push_back(gold_ent_data);
      if (gate_ent_valid) gate_words.push_back(gate_ent_data);
      if (first_difference < 0 && (gold_seg_credit !== gate_seg_credit || gold_ent_valid !== gate_ent_valid
                                   || (gold_ent_valid && gold_ent_data !== gate_ent_data))) begin
        first_difference = cycle;
        $display("  cycle %0d: original seg_credit %b ent_valid %b ent_data %h", cycle, gold_seg_credit,
                 gold_ent_valid, gold_ent_data);
        $display("  cycle %0d: mutant   seg_credit %b ent_valid %b ent_data %h", cycle, gate_seg_credit,
                 gate_ent_valid, gate_ent_data);
      end
    end
  end

  function automatic logic [OP_WIDTH-1:0] segment(logic [31:0] sequence_number, logic [15:0] length,
                                                  logic [39:0] handle);
    slice_op_t op;
    op.op = OP_SEGMENT;
    op.flow = 7'd0;
    op.seq = sequence_number;
    op.length = length;
    op.handle = handle;
    op.flags = 8'h10;
    op.policy = {16'hFFFF, 8'd1, 8'd1};
    return op;
  endfunction

  // One trial: an opening segment, a tick that makes its flow due, a pure ACK at cycle ack_at and the next
  // segment at cycle next_at
  task automatic trial(int ack_at, int next_at);
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (10) @(posedge clk);
    cycle = 0;
    first_difference = -1;
    gold_words.delete();
    gate_words.delete();
    comparing = 1'b1;
    for (int t = 0; t < 60; t++) begin
      #0.1;
      seg_valid = 1'b1;
      if (t == 0) seg_data = segment(32'd1000, 16'd100, 40'h11);
      else if (t == ack_at) seg_data = segment(32'd1100, 16'd0, 40'h22);
      else if (t == next_at) seg_data = segment(32'd1100, 16'd100, 40'h33);
      else seg_valid = 1'b0;
      tick = (t == 2);
      @(posedge clk);
    end
    #0.1;
    seg_valid = 1'b0;
    tick = 1'b0;
    repeat (40) @(posedge clk);
    comparing = 1'b0;
  endtask

  initial begin
    int differing;
    differing = 0;
    for (int ack_at = 1; ack_at <= 12; ack_at++) begin
      for (int next_at = ack_at + 1; next_at <= ack_at + 8; next_at++) begin
        trial(ack_at, next_at);
        if (first_difference >= 0) begin
          differing += 1;
          $display("timeout_race: pure ACK at %0d, next segment at %0d: ports differ from cycle %0d", ack_at,
                   next_at, first_difference);
          if (differing == 1) begin
            foreach (gold_words[i]) $display("  original word %0d: %h", i, gold_words[i]);
            foreach (gate_words[i]) $display("  mutant   word %0d: %h", i, gate_words[i]);
          end
        end
      end
    end
    $display("timeout_race: %0d of 96 trials differ at the ports", differing);
    $finish;
  end

endmodule
