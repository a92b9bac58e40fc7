// Receive segment coalescing engine

module rsc_top
  import rsc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ref_clk,
  input  logic         ref_rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,

  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  logic                                core_reset_n;
  logic                                slice_reset_n;
  logic                                logic_reset_q;
  logic                                logic_reset_n;
  logic                                tick;

  logic                                head_valid;
  logic [1:0]                          head_type;
  logic [REC_FLOW_HI:0]                head_fields;
  logic                                head_pop;

  logic                                policy_enable0;
  logic                                policy_enable1;
  logic                                policy_write;
  logic [7:0]                          policy_addr;
  logic [31:0]                         policy_write_data;
  logic [31:0]                         policy_read0;
  logic [31:0]                         policy_read1;

  logic [SLICES-1:0]                   seg_valid;
  logic [OP_WIDTH-1:0]                 seg_data;
  logic [SLICES-1:0]                   seg_credit;
  logic [SLICES-1:0]                   ent_valid;
  logic [SLICES-1:0][WORD_WIDTH-1:0]   ent_data;
  logic [SLICES-1:0]                   ent_credit;

  logic                                response_valid;
  logic [56:0]                         response_data;
  logic                                response_pop;

  logic                                fifo_full;
  logic                                fifo_write;
  logic [WORD_WIDTH-1:0]               fifo_write_data;
  logic [6:0]                          fifo_write_addr;
  logic                                fifo_read;
  logic [6:0]                          fifo_read_addr;
  logic [WORD_WIDTH-1:0]               fifo_read_data;
  logic                                fifo_read_pending;
  logic                                fifo_read_room;

  // Synchronize the core reset
  rsc_reset_sync #(
    .ASYNC_ASSERT(1'b0)
  ) u_core_reset (
    .clk(clk),
    .async_rst_n(rst_n),
    .sync_rst_n(core_reset_n)
  );

  // Pipeline the reset; slices register their copy once more, so every level leaves reset on one edge
  always_ff @(posedge clk) begin
    slice_reset_n <= core_reset_n;
    logic_reset_q <= slice_reset_n;
  end

  // Close both ports on the edge after the synchronizer takes the reset, and reset the logic one edge later.
  // A record or word transferred on that edge is then taken by logic out of reset and dropped with the rest.
  assign logic_reset_n = slice_reset_n && logic_reset_q;

  // Reference domain and tick
  rsc_ref_tick u_ref_tick (
    .ref_clk(ref_clk),
    .ref_rst_n(ref_rst_n),
    .clk(clk),
    .rst_n(logic_reset_n),
    .tick(tick)
  );

  // Ingress
  rsc_ingress u_ingress (
    .clk(clk),
    .rst_n(logic_reset_n),
    .accept(core_reset_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .head_valid(head_valid),
    .head_type(head_type),
    .head_fields(head_fields),
    .head_pop(head_pop)
  );

  rsc_steer u_steer (
    .clk(clk),
    .rst_n(logic_reset_n),
    .head_valid(head_valid),
    .head_type(head_type),
    .head_fields(head_fields),
    .head_pop(head_pop),
    .policy_enable0(policy_enable0),
    .policy_enable1(policy_enable1),
    .policy_write(policy_write),
    .policy_addr(policy_addr),
    .policy_write_data(policy_write_data),
    .policy_read0(policy_read0),
    .policy_read1(policy_read1),
    .seg_valid(seg_valid),
    .seg_data(seg_data),
    .seg_credit(seg_credit),
    .response_valid(response_valid),
    .response_data(response_data),
    .response_pop(response_pop)
  );

  // Policy table, split by flow bit 8
  rsc_ram_256x32 u_policy0 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(policy_enable0),
    .write(policy_write),
    .addr(policy_addr),
    .write_data(policy_write_data),
    .read_data(policy_read0)
  );

  rsc_ram_256x32 u_policy1 (
    .clk(clk),
    .scan_en(scan_en),
    .enable(policy_enable1),
    .write(policy_write),
    .addr(policy_addr),
    .write_data(policy_write_data),
    .read_data(policy_read1)
  );

  // Slices
  rsc_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .seg_valid(seg_valid[0]),
    .seg_data(seg_data),
    .seg_credit(seg_credit[0]),
    .ent_valid(ent_valid[0]),
    .ent_data(ent_data[0]),
    .ent_credit(ent_credit[0]),
    .tick(tick),
    .scan_en(scan_en),
    .scan_in(scan_in[11:4]),
    .scan_out(scan_out[11:4])
  );

  rsc_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .seg_valid(seg_valid[1]),
    .seg_data(seg_data),
    .seg_credit(seg_credit[1]),
    .ent_valid(ent_valid[1]),
    .ent_data(ent_data[1]),
    .ent_credit(ent_credit[1]),
    .tick(tick),
    .scan_en(scan_en),
    .scan_in(scan_in[19:12]),
    .scan_out(scan_out[19:12])
  );

  rsc_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .seg_valid(seg_valid[2]),
    .seg_data(seg_data),
    .seg_credit(seg_credit[2]),
    .ent_valid(ent_valid[2]),
    .ent_data(ent_data[2]),
    .ent_credit(ent_credit[2]),
    .tick(tick),
    .scan_en(scan_en),
    .scan_in(scan_in[27:20]),
    .scan_out(scan_out[27:20])
  );

  rsc_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_reset_n),
    .seg_valid(seg_valid[3]),
    .seg_data(seg_data),
    .seg_credit(seg_credit[3]),
    .ent_valid(ent_valid[3]),
    .ent_data(ent_data[3]),
    .ent_credit(ent_credit[3]),
    .tick(tick),
    .scan_en(scan_en),
    .scan_in(scan_in[35:28]),
    .scan_out(scan_out[35:28])
  );

  // Top chains are stitched after synthesis
  assign scan_out[3:0] = 4'b0;

  // Output merge
  rsc_merge u_merge (
    .clk(clk),
    .rst_n(logic_reset_n),
    .ent_valid(ent_valid),
    .ent_data(ent_data),
    .ent_credit(ent_credit),
    .response_valid(response_valid),
    .response_data(response_data),
    .response_pop(response_pop),
    .fifo_full(fifo_full),
    .fifo_write(fifo_write),
    .fifo_data(fifo_write_data)
  );

  // Output FIFO, 128 entries of 128 bits
  rsc_out_fifo u_out_fifo (
    .clk(clk),
    .rst_n(logic_reset_n),
    .write(fifo_write),
    .full(fifo_full),
    .write_addr(fifo_write_addr),
    .read_room(fifo_read_room),
    .read(fifo_read),
    .read_addr(fifo_read_addr),
    .read_pending(fifo_read_pending)
  );

  rsc_rf_128x64 u_fifo0 (
    .clk(clk),
    .scan_en(scan_en),
    .read_en(fifo_read),
    .read_addr(fifo_read_addr),
    .read_data(fifo_read_data[63:0]),
    .write_en(fifo_write),
    .write_addr(fifo_write_addr),
    .write_data(fifo_write_data[63:0])
  );

  rsc_rf_128x64 u_fifo1 (
    .clk(clk),
    .scan_en(scan_en),
    .read_en(fifo_read),
    .read_addr(fifo_read_addr),
    .read_data(fifo_read_data[127:64]),
    .write_en(fifo_write),
    .write_addr(fifo_write_addr),
    .write_data(fifo_write_data[127:64])
  );

  // Output skid
  rsc_out_skid u_out_skid (
    .clk(clk),
    .rst_n(logic_reset_n),
    .read_pending(fifo_read_pending),
    .read_data(fifo_read_data),
    .read_room(fifo_read_room),
    .accept(core_reset_n),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data)
  );

endmodule
