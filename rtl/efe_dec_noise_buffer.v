module efe_dec_noise_buffer (
  input clk,
  input rst_n,
  input clear,
  input push,
  input pop,
  input [255:0] data_in,
  output [255:0] head,
  output reg [1:0] count
);

  // three entries in a ring, pointers one-hot
  reg [255:0] entry0;
  reg [255:0] entry1;
  reg [255:0] entry2;
  reg [2:0] write_at;
  reg [2:0] read_at;

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      count <= 2'd0;
      write_at <= 3'b001;
      read_at <= 3'b001;
    end else begin
      if (push && !pop) begin
        count <= count + 2'd1;
      end else if (pop && !push) begin
        count <= count - 2'd1;
      end
      if (push) begin
        write_at <= {write_at[1:0], write_at[2]};
      end
      if (pop) begin
        read_at <= {read_at[1:0], read_at[2]};
      end
    end
  end

  always @(posedge clk) begin
    if (push && write_at[0]) begin
      entry0 <= data_in;
    end
    if (push && write_at[1]) begin
      entry1 <= data_in;
    end
    if (push && write_at[2]) begin
      entry2 <= data_in;
    end
  end

  assign head = ({256{read_at[0]}} & entry0) | ({256{read_at[1]}} & entry1) | ({256{read_at[2]}} & entry2);

endmodule
