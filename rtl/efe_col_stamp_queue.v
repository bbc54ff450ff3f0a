module efe_col_stamp_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        clear,
  input  wire        push,
  input  wire        pop,
  input  wire [59:0] stamp,
  output wire        head_valid,
  output wire [59:0] head
);

  // the head is a register of its own, since it feeds the oldest-front compares
  reg        head_full;
  reg        tail_full;
  reg [59:0] head_stamp;
  reg [59:0] tail_stamp;

  // a third frame in flight breaks the credit rule, so its stamp is dropped
  wire pop_head = pop & head_full;
  wire head_load = push & (~head_full | (pop_head & ~tail_full));
  wire head_shift = pop_head & tail_full;
  wire tail_load = push & head_full & (tail_full ? pop_head : ~pop_head);

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      head_full <= 1'b0;
      tail_full <= 1'b0;
    end else begin
      head_full <= head_load | head_shift | (head_full & ~pop_head);
      tail_full <= tail_load | (tail_full & ~pop_head);
    end
  end

  always @(posedge clk) begin
    if (head_shift) begin
      head_stamp <= tail_stamp;
    end else if (head_load) begin
      head_stamp <= stamp;
    end
    if (tail_load) begin
      tail_stamp <= stamp;
    end
  end

  assign head_valid = head_full;
  assign head = head_stamp;

endmodule
