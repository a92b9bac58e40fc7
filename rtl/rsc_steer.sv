// Record decode and slice steering

module rsc_steer
  import rsc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // Head of the input skid
  input  logic                      head_valid,
  input  logic [1:0]                head_type,
  input  logic [REC_FLOW_HI:0]      head_fields,
  output logic                      head_pop,

  // Policy memories
  output logic                      policy_enable0,
  output logic                      policy_enable1,
  output logic                      policy_write,
  output logic [7:0]                policy_addr,
  output logic [31:0]               policy_write_data,
  input  logic [31:0]               policy_read0,
  input  logic [31:0]               policy_read1,

  // Slice operations
  output logic [SLICES-1:0]         seg_valid,
  output logic [OP_WIDTH-1:0]       seg_data,
  input  logic [SLICES-1:0]         seg_credit,

  // Register read responses: error, tag, address, data
  output logic                      response_valid,
  output logic [56:0]               response_data,
  input  logic                      response_pop
);

  // A response reaches the merge 6 cycles ahead of a slice word of the same dispatch cycle, so up to 6 responses
  // wait there behind older words while 2 more are on their way; the ninth entry keeps a read from ever waiting.
  localparam int RESPONSE_DEPTH = 9;
  localparam int BODY_WIDTH = REC_SEQ_HI + 1;

  logic [8:0]            segment_flow;
  logic [15:0]           address;
  logic [31:0]           data;
  logic [7:0]            tag;
  logic                  is_segment;
  logic                  is_write;
  logic                  is_read;
  logic                  address_policy;
  logic                  address_id;
  logic                  address_flush;
  logic                  address_slice;
  logic                  policy_store;
  logic                  flush_command;
  logic                  slice_read;
  logic                  top_read;
  logic                  to_slice;
  logic                  policy_load;
  logic [1:0]            target_slice;
  logic [8:0]            memory_flow;
  logic [SLICES-1:0]     target_select;
  logic                  target_ready;
  logic                  response_space;
  logic                  dispatch;
  logic                  written_bit;
  logic [1:0]            op;
  logic [6:0]            row;
  logic [BODY_WIDTH-1:0] body;

  logic [SLICES-1:0]     credit_return;
  logic [SLICES-1:0][3:0] credits;
  logic [3:0]            response_reserved;
  logic [511:0]          written;

  logic [SLICES-1:0]     stage_slice_valid;
  logic                  stage_response_valid;
  logic [1:0]            stage_op;
  logic [6:0]            stage_row;
  logic [BODY_WIDTH-1:0] stage_body;
  logic [23:0]           stage_access;
  logic                  stage_use_policy;
  logic                  stage_written;
  logic                  stage_bank;
  logic                  stage_error;
  logic                  stage_identify;

  logic [31:0]           memory_word;
  logic [31:0]           policy_word;
  logic [31:0]           operand;
  logic [31:0]           response_word;

  // Split the head record
  assign segment_flow = head_fields[REC_FLOW_HI:REC_FLOW_LO];
  assign address = head_fields[REC_ADDR_HI:REC_ADDR_LO];
  assign data = head_fields[REC_DATA_HI:REC_DATA_LO];
  assign tag = head_fields[REC_TAG_HI:REC_TAG_LO];

  // Decode type and address
  assign is_segment = head_type == RECORD_SEGMENT;
  assign is_write = head_type == RECORD_WRITE;
  assign is_read = head_type == RECORD_READ;
  assign address_policy = address <= ADDR_POLICY_LAST;
  assign address_id = address == ADDR_ID;
  assign address_flush = address == ADDR_FLUSH;
  assign address_slice = address >= ADDR_SLICE_BASE && address <= ADDR_SLICE_LAST;

  assign policy_store = is_write && address_policy;
  assign flush_command = is_write && address_flush;
  assign slice_read = is_read && address_slice;
  assign top_read = is_read && !address_slice;
  assign to_slice = is_segment || flush_command || slice_read;
  assign policy_load = is_segment || flush_command || (is_read && address_policy);

  // Pick the slice and the policy row
  always_comb begin
    if (is_segment) begin
      target_slice = segment_flow[1:0];
      memory_flow = segment_flow;
    end else if (flush_command) begin
      target_slice = data[1:0];
      memory_flow = data[8:0];
    end else begin
      target_slice = address[5:4];
      memory_flow = address[8:0];
    end
  end

  // Wait for a slice credit or a response entry
  assign target_ready = credits[target_slice] != 4'd0;
  assign response_space = response_reserved != 4'(RESPONSE_DEPTH);

  always_comb begin
    if (to_slice) begin
      dispatch = head_valid && target_ready;
    end else if (top_read) begin
      dispatch = head_valid && response_space;
    end else begin
      dispatch = head_valid;
    end
  end

  assign head_pop = dispatch;

  // Access the policy memory of the flow's half
  assign policy_enable0 = dispatch && (policy_load || policy_store) && !memory_flow[8];
  assign policy_enable1 = dispatch && (policy_load || policy_store) && memory_flow[8];
  assign policy_write = policy_store;
  assign policy_addr = memory_flow[7:0];
  assign policy_write_data = data;

  // Mark written policy rows
  // The reset is applied through the enable, so that each group of eight bits can sit behind one clock gate.
  always_ff @(posedge clk) begin
    for (int group = 0; group < 64; group++) begin
      if (!rst_n || (dispatch && policy_store && memory_flow[8:3] == 6'(group))) begin
        if (!rst_n) begin
          written[group*8 +: 8] <= '0;
        end else begin
          written[group*8 +: 8] <= written[group*8 +: 8] | (8'd1 << memory_flow[2:0]);
        end
      end
    end
  end

  assign written_bit = written[memory_flow];

  // Count slice credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= seg_credit;
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_credit
    assign target_select[k] = target_slice == 2'(k);
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLICES; k++) begin
      if (!rst_n) begin
        credits[k] <= 4'(SEG_CREDITS);
      end else begin
        credits[k] <= credits[k] + {3'b0, credit_return[k]} - {3'b0, dispatch && to_slice && target_select[k]};
      end
    end
  end

  // Reserve response entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_reserved <= '0;
    end else begin
      response_reserved <= response_reserved + {3'b0, dispatch && top_read} - {3'b0, response_pop};
    end
  end

  // Build the slice operation
  always_comb begin
    if (is_segment) begin
      op = OP_SEGMENT;
      row = segment_flow[8:2];
      body = head_fields[BODY_WIDTH-1:0];
    end else if (flush_command) begin
      op = OP_FLUSH;
      row = data[8:2];
      body = '0;
    end else begin
      op = OP_READ;
      row = '0;
      body = '0;
    end
  end

  // Stage 1: decoded record during the memory read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_slice_valid <= '0;
      stage_response_valid <= 1'b0;
    end else begin
      stage_slice_valid <= target_select & {SLICES{dispatch && to_slice}};
      stage_response_valid <= dispatch && top_read;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch && (to_slice || top_read)) begin
      stage_op <= op;
      stage_row <= row;
      stage_body <= body;
      stage_access <= {tag, address};
      stage_use_policy <= policy_load;
      stage_written <= written_bit;
      stage_bank <= memory_flow[8];
      stage_error <= !(address_policy || address_id || address_flush);
      stage_identify <= address_id;
    end
  end

  // Mask rows that were never written
  assign memory_word = stage_bank ? policy_read1 : policy_read0;
  assign policy_word = stage_written ? memory_word : '0;
  assign operand = stage_use_policy ? policy_word : {8'b0, stage_access};

  // Stage 2: steering register toward the slices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_valid <= '0;
    end else begin
      seg_valid <= stage_slice_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_slice_valid != '0) begin
      seg_data <= {stage_op, stage_row, stage_body, operand};
    end
  end

  // Queue register responses
  always_comb begin
    if (stage_use_policy) begin
      response_word = policy_word;
    end else if (stage_identify) begin
      response_word = ENGINE_ID;
    end else begin
      response_word = '0;
    end
  end

  rsc_queue #(
    .WIDTH(57),
    .DEPTH(RESPONSE_DEPTH)
  ) u_response (
    .clk(clk),
    .rst_n(rst_n),
    .push(stage_response_valid),
    .push_data({stage_error, stage_access, response_word}),
    .pop(response_pop),
    .head_valid(response_valid),
    .head_data(response_data)
  );

  // Judge nothing before the first reset
  // The core reset reaches this logic only through clocked stages, so the first edges see the flops' starting values.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check credit bounds
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      for (int k = 0; k < SLICES; k++) begin
        assert (credits[k] <= 4'(SEG_CREDITS));
      end
      assert (response_reserved <= 4'(RESPONSE_DEPTH));
    end
  end

endmodule
