module efe_dec_check_node #(
  parameter STAGED = 1
) (
  input clk,
  input update_next,
  input first_next,
  input [4:0] update_column,
  input [7:0] qnew,
  input load_new_next,
  input [4:0] new_column,
  input new_zero,
  input new_first,
  input new_bypass,
  input [15:0] staging_in,
  output [15:0] staging,
  input load_old_next,
  input [4:0] old_column,
  input old_zero,
  input old_edge,
  output reg new_use_min1,
  output reg new_use_min2,
  output [4:0] new_min1,
  output [4:0] new_min2,
  output new_negative,
  output reg old_use_min1,
  output reg old_use_min2,
  output [4:0] old_min1,
  output [4:0] old_min2,
  output reg old_negative,
  output [15:0] new_word
);

  // stored results are {sgn, idx, norm(min2), norm(min1)}; only the
  // normalized minima are ever used, so they are normalized once
  function [4:0] norm;
    input [4:0] magnitude;
    begin
      norm = magnitude - {2'b00, magnitude[4:2]};
    end
  endfunction

  // controls, registered here to keep their fanout local
  reg update;
  reg update_first;
  reg load_new;
  reg load_old;

  always @(posedge clk) begin
    update <= update_next;
    update_first <= first_next;
    load_new <= load_new_next;
    load_old <= load_old_next;
  end

  // running minimum of the current pass; outside the pass the magnitude is
  // forced to 31, which leaves the minima as they are without an enable
  reg [4:0] min1;
  reg [4:0] min2;
  reg [4:0] index;
  reg sign;

  wire [4:0] base_min1;
  wire [4:0] base_min2;
  wire [4:0] base_index;
  wire base_sign;
  wire [4:0] negated;
  wire [4:0] magnitude;
  wire below_min1;
  wire below_min2;

  assign base_min1 = update_first ? 5'd31 : min1;
  assign base_min2 = update_first ? 5'd31 : min2;
  assign base_index = update_first ? 5'd0 : index;
  assign base_sign = !update_first && sign;
  assign negated = ~qnew[4:0] + 5'd1;
  // min(|qnew|, 31)
  assign magnitude = !update ? 5'd31 : (qnew[7] ? ((qnew[6:5] == 2'b11 && qnew[4:0] != 5'd0) ? negated : 5'd31) : ((qnew[6:5] == 2'b00) ? qnew[4:0] : 5'd31));
  assign below_min1 = magnitude < base_min1;
  assign below_min2 = magnitude < base_min2;

  always @(posedge clk) begin
    min1 <= below_min1 ? magnitude : base_min1;
    min2 <= below_min1 ? base_min1 : (below_min2 ? magnitude : base_min2);
    index <= below_min1 ? update_column : base_index;
    sign <= base_sign ^ (update && qnew[7]);
  end

  // results of the previous pass, taken before and after its last column
  reg [15:0] new_result;

  always @(posedge clk) begin
    if (load_new) begin
      new_result <= {sign, index, norm(min2), norm(min1)};
    end
  end

  assign new_word = new_result;
  assign new_min1 = new_result[4:0];
  assign new_min2 = new_result[9:5];

  // which minimum the next column takes, and the sign of the whole check
  // node; none in the first pass, where the results are not yet written.
  // The first column of a pass was the last of the one before, so its
  // message is min1 and the sign as they stood before it entered, in the
  // cycle in which it enters; the second column takes idx and the sign from
  // the running minimum, one cycle before the complete results are loaded
  wire [4:0] new_index;

  assign new_index = new_bypass ? index : new_result[14:10];

  always @(posedge clk) begin
    new_use_min1 <= !new_zero && (new_first || new_index != new_column);
    new_use_min2 <= !new_zero && !new_first && new_index == new_column;
  end

  assign new_negative = !new_zero && (new_first ? (sign ^ qnew[7]) : (new_bypass ? sign : new_result[15]));

  // results of four passes ago: most units copy them from a staging chain
  // that the words shift along, the last six load them straight from the
  // message store in the cycles around the pass boundary
  reg [15:0] old_result;
  wire [15:0] old_source;

  generate
    if (STAGED) begin : g_staged
      reg [15:0] staged;

      always @(posedge clk) begin
        staged <= staging_in;
      end

      assign staging = staged;
      assign old_source = staged;
    end else begin : g_direct
      assign staging = staging_in;
      assign old_source = staging_in;
    end
  endgenerate

  always @(posedge clk) begin
    if (load_old) begin
      old_result <= old_source;
    end
    old_use_min1 <= !old_zero && old_result[14:10] != old_column;
    old_use_min2 <= !old_zero && old_result[14:10] == old_column;
    old_negative <= !old_zero && (old_result[15] ^ old_edge);
  end

  assign old_min1 = old_result[4:0];
  assign old_min2 = old_result[9:5];

endmodule
