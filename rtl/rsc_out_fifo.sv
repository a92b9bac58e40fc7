// Output FIFO control

module rsc_out_fifo (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       write,
  output logic       full,
  output logic [6:0] write_addr,

  input  logic       read_room,
  output logic       read,
  output logic [6:0] read_addr,
  output logic       read_pending
);

  logic [7:0] count;

  assign full = count[7];

  // Read only while the output skid has room for the word
  assign read = count != 8'd0 && read_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= '0;
      read_addr <= '0;
      count <= '0;
      read_pending <= 1'b0;
    end else begin
      write_addr <= write_addr + {6'b0, write};
      read_addr <= read_addr + {6'b0, read};
      count <= count + {7'b0, write} - {7'b0, read};
      read_pending <= read;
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

  // Check FIFO bounds
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(write && full));
    end
  end

endmodule
