// Output skid buffer

module rsc_out_skid
  import rsc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  read_pending,
  input  logic [WORD_WIDTH-1:0] read_data,
  output logic                  read_room,

  input  logic                  accept,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [WORD_WIDTH-1:0] out_data
);

  logic                  spare_valid;
  logic [WORD_WIDTH-1:0] spare_data;
  logic                  advance;

  // out_ready is used unregistered here, so the skid never loads a word that the writer did not take
  assign advance = !out_valid || out_ready;

  // Allow a FIFO read while at most one word is held or arriving after this edge
  assign read_room = advance || !(spare_valid || read_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= accept && (spare_valid || read_pending);
      spare_valid <= spare_valid && read_pending;
    end else begin
      out_valid <= accept;
      spare_valid <= spare_valid || read_pending;
    end
  end

  // Load the output word, oldest first
  always_ff @(posedge clk) begin
    if (advance && (spare_valid || read_pending)) begin
      out_data <= spare_valid ? spare_data : read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending && (spare_valid || !advance)) begin
      spare_data <= read_data;
    end
  end

  // Judge nothing before the first reset
  // The core reset reaches this logic only through clocked stages, so the first edges see the flops' starting values.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that no word is overwritten
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(!advance && spare_valid && read_pending));
    end
  end

endmodule
