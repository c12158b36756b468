module pcs_skid_buffer #(
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0][WIDTH-1:0] entries;
  logic                  write_pointer;
  logic                  read_pointer;
  logic [1:0]            count;
  logic [1:0]            count_next;
  logic                  push;
  logic                  pop;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign out_valid = count != 2'd0;
  assign out_data = entries[read_pointer];

  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + 2'd1;
    else if (pop && !push)
      count_next = count - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      in_ready <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count_next;
      in_ready <= count_next != 2'd2;
      if (push)
        write_pointer <= !write_pointer;
      if (pop)
        read_pointer <= !read_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      entries[write_pointer] <= in_data;
  end

endmodule
