module efe_error_log #(
  parameter NUM_PARTITIONS = 8
) (
  input  wire                         clk,
  input  wire                         rst_n,
  input  wire                         clear,
  input  wire                         insert_valid,
  input  wire [2:0]                   insert_partition,
  input  wire [59:0]                  insert_stamp,
  input  wire [63:0]                  insert_report,
  input  wire [NUM_PARTITIONS-1:0]    head_valid,
  input  wire [60*NUM_PARTITIONS-1:0] head,
  input  wire                         stream_free,
  output wire                         release_valid,
  output wire [62:0]                  release_key,
  output wire [63:0]                  release_report,
  output wire [NUM_PARTITIONS-1:0]    partition_full,
  output wire [4:0]                   count
);

  localparam N = NUM_PARTITIONS;

  // The entries are kept as two a partition in frame order, which is the
  // quota. A partition's entries are older than its frames in flight, so the
  // oldest entry is the oldest of the partition fronts (first entry, else the
  // head of the stamp queue) whenever that front is an entry.
  reg  [N-1:0]    first_valid;
  reg  [N-1:0]    second_valid;
  reg  [60*N-1:0] first_stamp;
  reg  [60*N-1:0] second_stamp;
  reg  [64*N-1:0] first_report;
  reg  [64*N-1:0] second_report;

  reg             release_go;
  reg  [2:0]      release_index;
  reg  [7:0]      release_select;
  reg  [1:0]      settle;
  reg  [4:0]      count_q;

  wire [7:0]      front_valid;
  wire [7:0]      front_entry;
  wire [60*8-1:0] front_stamp;

  genvar p;
  generate
    for (p = 0; p < 8; p = p + 1) begin : gen_partition
      if (p < N) begin : gen_used
        wire push = insert_valid & (insert_partition == p);
        wire pop = release_select[p];

        always @(posedge clk) begin
          if (!rst_n || clear) begin
            first_valid[p] <= 1'b0;
            second_valid[p] <= 1'b0;
          end else begin
            first_valid[p] <= push | second_valid[p] | (first_valid[p] & ~pop);
            second_valid[p] <= second_valid[p] ? (~pop | push) : (push & first_valid[p] & ~pop);
          end
        end

        // a push into a full pair never happens, the arbiter holds it back
        always @(posedge clk) begin
          if (pop && second_valid[p]) begin
            first_stamp[60*p +: 60] <= second_stamp[60*p +: 60];
            first_report[64*p +: 64] <= second_report[64*p +: 64];
          end else if (push && (!first_valid[p] || pop)) begin
            first_stamp[60*p +: 60] <= insert_stamp;
            first_report[64*p +: 64] <= insert_report;
          end
          if (push && first_valid[p] && !(pop && !second_valid[p])) begin
            second_stamp[60*p +: 60] <= insert_stamp;
            second_report[64*p +: 64] <= insert_report;
          end
        end

        assign partition_full[p] = second_valid[p];
        assign front_valid[p] = first_valid[p] | head_valid[p];
        assign front_entry[p] = first_valid[p];
        assign front_stamp[60*p +: 60] = first_valid[p] ? first_stamp[60*p +: 60] : head[60*p +: 60];
      end else begin : gen_unused
        assign front_valid[p] = 1'b0;
        assign front_entry[p] = 1'b0;
        assign front_stamp[60*p +: 60] = 60'd0;
      end
    end
  endgenerate

  // Oldest front in three registered rounds. Each round compares the pairs
  // and registers the result with its candidates, and the next round selects
  // the winners with that registered result, so that no compare drives a wide
  // select in the same cycle.
  wire [8*65-1:0] candidate;

  generate
    for (p = 0; p < 8; p = p + 1) begin : gen_candidate
      localparam [2:0] INDEX = p;

      assign candidate[65*p +: 65] = {front_valid[p], front_entry[p], INDEX, front_stamp[60*p +: 60]};
    end
  endgenerate

  reg  [8*65-1:0] candidate_q;
  reg  [3:0]      pick_1_q;
  reg  [4*65-1:0] round_1_q;
  reg  [1:0]      pick_2_q;
  reg  [9:0]      round_2_q;
  reg             pick_3_q;
  wire [3:0]      pick_1;
  wire [4*65-1:0] round_1;
  wire [1:0]      pick_2;
  wire [2*65-1:0] round_2;
  wire            pick_3;

  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : gen_round_1
      efe_col_older u_older (
        .a       (candidate[65*(2*m) +: 65]),
        .b       (candidate[65*(2*m+1) +: 65]),
        .a_older (pick_1[m])
      );

      assign round_1[65*m +: 65] = pick_1_q[m] ? candidate_q[65*(2*m) +: 65] : candidate_q[65*(2*m+1) +: 65];
    end

    for (m = 0; m < 2; m = m + 1) begin : gen_round_2
      efe_col_older u_older (
        .a       (round_1[65*(2*m) +: 65]),
        .b       (round_1[65*(2*m+1) +: 65]),
        .a_older (pick_2[m])
      );

      assign round_2[65*m +: 65] = pick_2_q[m] ? round_1_q[65*(2*m) +: 65] : round_1_q[65*(2*m+1) +: 65];
    end
  endgenerate

  efe_col_older u_older_final (
    .a       (round_2[64:0]),
    .b       (round_2[129:65]),
    .a_older (pick_3)
  );

  // no reset, since a release waits for settle after a reset or clear
  always @(posedge clk) begin
    candidate_q <= candidate;
    pick_1_q <= pick_1;
    round_1_q <= round_1;
    pick_2_q <= pick_2;
    round_2_q <= {round_2[129:125], round_2[64:60]};
    pick_3_q <= pick_3;
  end

  wire [4:0] oldest = pick_3_q ? round_2_q[4:0] : round_2_q[9:5];

  // A release is planned a cycle ahead into an empty stream stage. The
  // rounds lag the state by three edges, so after a release the next one
  // waits until they have seen it. Other fronts only move to younger frames
  // meanwhile, so a lagging result never releases out of order.
  wire release_plan = oldest[4] & oldest[3] & (settle == 2'd0) & ~release_go & stream_free;

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      release_go <= 1'b0;
      release_index <= 3'd0;
      release_select <= 8'd0;
      settle <= 2'd3;
    end else begin
      release_go <= release_plan;
      release_index <= oldest[2:0];
      release_select <= {7'd0, release_plan} << oldest[2:0];
      if (release_go) begin
        settle <= 2'd3;
      end else if (settle != 2'd0) begin
        settle <= settle - 1'b1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n || clear) begin
      count_q <= 5'd0;
    end else if (insert_valid && !release_go) begin
      count_q <= count_q + 1'b1;
    end else if (release_go && !insert_valid) begin
      count_q <= count_q - 1'b1;
    end
  end

  // released entry, selected by the registered one-hot index
  reg [59:0] release_stamp;
  reg [63:0] release_entry;

  integer q;

  always @(*) begin
    release_stamp = 60'd0;
    release_entry = 64'd0;
    for (q = 0; q < N; q = q + 1) begin
      release_stamp = release_stamp | ({60{release_select[q]}} & first_stamp[60*q +: 60]);
      release_entry = release_entry | ({64{release_select[q]}} & first_report[64*q +: 64]);
    end
  end

  assign count = count_q;
  assign release_valid = release_go & ~clear;
  assign release_key = {release_stamp, release_index};
  assign release_report = release_entry;

endmodule
