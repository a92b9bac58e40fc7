// Ingress skid buffer

module rsc_ingress
  import rsc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    accept,

  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic [RECORD_WIDTH-1:0] in_data,

  output logic                    head_valid,
  output logic [1:0]              head_type,
  output logic [REC_FLOW_HI:0]    head_fields,
  input  logic                    head_pop
);

  // Record type and the fields below the flow index; bits 125:105 are ignored
  localparam int HELD_WIDTH = 2 + REC_FLOW_HI + 1;

  logic [HELD_WIDTH-1:0] entry0;
  logic [HELD_WIDTH-1:0] entry1;
  logic [HELD_WIDTH-1:0] head;
  logic                  write_pointer;
  logic                  read_pointer;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  push;

  assign push = in_valid && in_ready;

  // Capture records straight from the port
  always_ff @(posedge clk) begin
    if (push && !write_pointer) begin
      entry0 <= {in_data[REC_TYPE_HI:REC_TYPE_LO], in_data[REC_FLOW_HI:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (push && write_pointer) begin
      entry1 <= {in_data[REC_TYPE_HI:REC_TYPE_LO], in_data[REC_FLOW_HI:0]};
    end
  end

  assign count_next = count + {1'b0, push} - {1'b0, head_pop};

  // Keep room for the record that can arrive while in_ready falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= '0;
      in_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ head_pop;
      count <= count_next;
      in_ready <= accept && count_next != 2'd2;
    end
  end

  assign head = read_pointer ? entry1 : entry0;
  assign head_valid = count != 2'd0;
  assign head_type = head[HELD_WIDTH-1:HELD_WIDTH-2];
  assign head_fields = head[REC_FLOW_HI:0];

  // Judge nothing before the first reset
  // The core reset reaches this logic only through clocked stages, so the first edges see the flops' starting values.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check skid bounds
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(push && !head_pop && count == 2'd2));
      assert (!(head_pop && !head_valid));
    end
  end

endmodule
