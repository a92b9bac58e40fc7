// Output stage miter

module output_miter
  import rsc_pkg::*;
  import rsc_slice_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  record_push,
  input  logic [6:0]            record_flow,
  input  logic [2:0]            record_cause,
  input  logic                  record_ref_pass,
  input  logic [SLOTS-1:0]      record_ref_mask,
  input  logic [SLOTS-1:0][6:0] record_refs,
  input  logic                  record_arrival_first,
  input  logic                  record_arrival_last,
  input  logic                  record_close,
  input  logic                  record_read,
  input  logic                  record_open,
  input  logic [16:0]           record_bytes,
  input  logic [16:0]           record_segments,
  input  logic [31:0]           record_sequence,
  input  logic [15:0]           record_limit,
  input  logic [15:0]           record_length,
  input  logic [39:0]           record_handle,
  input  logic [7:0]            record_flags,
  input  logic                  record_read_error,
  input  logic [7:0]            record_read_tag,
  input  logic [15:0]           record_read_address,
  input  logic [31:0]           record_read_data,
  input  logic [1:0]            record_read_select,
  input  logic                  direct_valid,
  input  logic [WORD_WIDTH-1:0] direct_word,
  input  logic                  handle_write,
  input  logic [6:0]            handle_ref,
  input  logic [63:0]           handle_data,
  input  logic                  credit_return
);

  localparam int COUNT_WIDTH = $clog2(RECORDS) + 1;

  logic                  gold_direct_allowed;
  logic                  gold_free_valid;
  logic [6:0]            gold_free_ref;
  logic [31:0]           gold_close_count;
  logic [COUNT_WIDTH-1:0] gold_record_count;
  logic                  gold_busy;
  logic                  gold_ent_valid;
  logic [WORD_WIDTH-1:0] gold_ent_data;
  logic                  gate_direct_allowed;
  logic                  gate_free_valid;
  logic [6:0]            gate_free_ref;
  logic [31:0]           gate_close_count;
  logic [COUNT_WIDTH-1:0] gate_record_count;
  logic                  gate_busy;
  logic                  gate_ent_valid;
  logic [WORD_WIDTH-1:0] gate_ent_data;

  rsc_slice_output u_gold (
    .clk(clk), .reset(reset), .scan_en(scan_en),
    .record_push(record_push), .record_flow(record_flow), .record_cause(record_cause),
    .record_ref_pass(record_ref_pass), .record_ref_mask(record_ref_mask), .record_refs(record_refs),
    .record_arrival_first(record_arrival_first), .record_arrival_last(record_arrival_last),
    .record_close(record_close), .record_read(record_read), .record_open(record_open),
    .record_bytes(record_bytes), .record_segments(record_segments), .record_sequence(record_sequence),
    .record_limit(record_limit), .record_length(record_length), .record_handle(record_handle),
    .record_flags(record_flags), .record_read_error(record_read_error), .record_read_tag(record_read_tag),
    .record_read_address(record_read_address), .record_read_data(record_read_data),
    .record_read_select(record_read_select),
    .direct_allowed(gold_direct_allowed), .direct_valid(direct_valid), .direct_word(direct_word),
    .handle_write(handle_write), .handle_ref(handle_ref), .handle_data(handle_data),
    .free_valid(gold_free_valid), .free_ref(gold_free_ref), .close_count(gold_close_count),
    .record_count(gold_record_count), .busy(gold_busy), .credit_return(credit_return),
    .ent_valid(gold_ent_valid), .ent_data(gold_ent_data)
  );

  rsc_slice_output_mutant u_gate (
    .clk(clk), .reset(reset), .scan_en(scan_en),
    .record_push(record_push), .record_flow(record_flow), .record_cause(record_cause),
    .record_ref_pass(record_ref_pass), .record_ref_mask(record_ref_mask), .record_refs(record_refs),
    .record_arrival_first(record_arrival_first), .record_arrival_last(record_arrival_last),
    .record_close(record_close), .record_read(record_read), .record_open(record_open),
    .record_bytes(record_bytes), .record_segments(record_segments), .record_sequence(record_sequence),
    .record_limit(record_limit), .record_length(record_length), .record_handle(record_handle),
    .record_flags(record_flags), .record_read_error(record_read_error), .record_read_tag(record_read_tag),
    .record_read_address(record_read_address), .record_read_data(record_read_data),
    .record_read_select(record_read_select),
    .direct_allowed(gate_direct_allowed), .direct_valid(direct_valid), .direct_word(direct_word),
    .handle_write(handle_write), .handle_ref(handle_ref), .handle_data(handle_data),
    .free_valid(gate_free_valid), .free_ref(gate_free_ref), .close_count(gate_close_count),
    .record_count(gate_record_count), .busy(gate_busy), .credit_return(credit_return),
    .ent_valid(gate_ent_valid), .ent_data(gate_ent_data)
  );

  // Start in reset
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  // Keep to the contract of S4: no record into a full queue and no direct word without room.
  // The slice's admission keeps both, and the stage's own assertions check them in every bench run.
  always_comb begin
    if (first_cycle) begin
      assume (reset);
    end
    if (!reset) begin
      assume (!(record_push && gold_record_count == COUNT_WIDTH'(RECORDS)));
      assume (!(direct_valid && !gold_direct_allowed));
    end
  end

  // Compare every output in every cycle
  always_comb begin
    assert (gold_direct_allowed == gate_direct_allowed);
    assert (gold_free_valid == gate_free_valid);
    assert (gold_free_ref == gate_free_ref);
    assert (gold_close_count == gate_close_count);
    assert (gold_record_count == gate_record_count);
    assert (gold_busy == gate_busy);
    assert (gold_ent_valid == gate_ent_valid);
    assert (gold_ent_data == gate_ent_data);
  end

endmodule
