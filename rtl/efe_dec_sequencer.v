module efe_dec_sequencer (
  input clk,
  input rst_n,
  input restart,
  input [3:0] iter_limit,
  input queue_ready,
  input [2:0] head_slot,
  input [2:0] partner_slot,
  input partner_found,
  input [2:0] queue_waiting,
  output start,
  output stop,
  output reg active,
  output reg [2:0] slot_first,
  output reg [2:0] slot_partner,
  output reg frame_start,
  output reg [2:0] bank_read,
  output reg [2:0] bank_write,
  output reg [17:0] bank_addr,
  output [2:0] read_select,
  output read_forward,
  output [4:0] new_column,
  output new_zero,
  output new_first,
  output new_bypass,
  output reg [5:0] shift_amount,
  output reg [17:0] parity_amounts,
  output [4:0] old_column,
  output old_zero,
  output parity_enable,
  output parity_first,
  output parity_last,
  output update_next,
  output first_next,
  output [4:0] update_column,
  output load_new_next,
  output [3:0] load_old_next,
  output [1:0] rf_ren,
  output [13:0] rf_raddr,
  output [1:0] rf_wen,
  output [13:0] rf_waddr,
  output reg [63:0] rf_result_wdata,
  input [1023:0] new_words,
  input zero_syndrome,
  input [10:0] bit_errors,
  input [8:0] syndrome_weight,
  output reg result_valid,
  output reg [63:0] result,
  input result_taken
);

  // frame and pass counters
  reg [4:0] cycle;
  reg [5:0] pass;
  reg [5:0] final_pass;
  reg final_hit;
  reg [1:0] report_wait;

  wire [3:0] limit;
  wire boundary;
  wire result_free;

  assign limit = (iter_limit == 4'd0) ? 4'd1 : ((iter_limit > 4'd12) ? 4'd12 : iter_limit);
  // the last column's syndrome is complete two cycles into the next pass
  assign boundary = active && cycle == 5'd2 && pass != 6'd0;
  assign stop = boundary && (zero_syndrome || final_hit);
  // the next frame waits until the finished one's report is taken, which
  // keeps at most two frames between frame start and credit return
  assign result_free = report_wait == 2'd0 && (!result_valid || result_taken);
  assign start = rst_n && !restart && !active && queue_ready && partner_found && result_free;

  always @(posedge clk) begin
    if (!rst_n || restart) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (stop) begin
      active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      cycle <= 5'd1;
      pass <= 6'd0;
      slot_first <= head_slot;
      slot_partner <= partner_slot;
      final_pass <= {limit, 2'b00};
    end else if (active && cycle == 5'd27) begin
      cycle <= 5'd0;
      pass <= pass + 6'd1;
      final_hit <= pass == final_pass;
    end else if (active) begin
      cycle <= cycle + 5'd1;
    end
  end

  // column issue, one cycle ahead of the bank address
  wire issue;
  wire issue_forward;
  wire [4:0] issue_column;
  wire [2:0] issue_read_slot;
  wire [2:0] issue_write_slot;
  wire [1:0] issue_layer;
  wire issue_first;
  wire issue_old;
  wire [2:0] issue_read_bank;
  wire [2:0] issue_bank;

  assign issue = start || (active && cycle < 5'd24 && !stop);
  // odd passes run from column 23 down, so each pass begins with the
  // column that the one before ended with, taken from the qnew register
  assign issue_column = start ? 5'd0 : (pass[0] ? 5'd23 - cycle : cycle);
  assign issue_forward = !start && pass != 6'd0 && cycle == 5'd0;
  assign issue_read_slot = start ? head_slot : (pass[0] ? slot_partner : slot_first);
  assign issue_write_slot = start ? partner_slot : (pass[0] ? slot_first : slot_partner);
  assign issue_layer = start ? 2'd0 : pass[1:0];
  assign issue_first = start || pass == 6'd0;
  assign issue_old = !start && pass >= 6'd4;
  assign issue_bank = {issue_read_slot[2:1] == 2'd2, issue_read_slot[2:1] == 2'd1, issue_read_slot[2:1] == 2'd0};
  assign issue_read_bank = issue_bank & {3{!issue_forward}};

  // column pipeline, stage k holds the column whose bank read was k cycles ago:
  // {forwarded, last of the pass, first of the pass, valid, column, layer,
  // first pass, old results used, write slot, read bank}
  wire issue_first_column;
  wire issue_last_column;
  reg [18:0] stage0;
  reg [18:0] stage1;
  reg [18:0] stage2;
  reg [18:0] stage3;
  reg [18:0] stage4;
  reg [18:0] stage5;
  reg [4:0] update_column_stage;

  assign issue_first_column = start || cycle == 5'd0;
  assign issue_last_column = !start && cycle == 5'd23;

  always @(posedge clk) begin
    stage0 <= {issue_forward, issue_last_column, issue_first_column, issue, issue_column, issue_layer, issue_first, issue_old, issue_write_slot, issue_read_bank};
    stage1 <= stage0;
    stage2 <= stage1;
    stage3 <= stage2;
    stage4 <= stage3;
    stage5 <= stage4;
    update_column_stage <= stage5[14:10];
    // a stop drops the two columns of the next pass already issued
    if (stop) begin
      stage1[15] <= 1'b0;
      stage2[15] <= 1'b0;
    end
    if (!rst_n || restart) begin
      stage0[15] <= 1'b0;
      stage1[15] <= 1'b0;
      stage2[15] <= 1'b0;
      stage3[15] <= 1'b0;
      stage4[15] <= 1'b0;
      stage5[15] <= 1'b0;
    end
  end

  assign read_select = stage1[2:0];
  assign read_forward = stage1[18];
  assign new_column = stage1[14:10];
  assign new_zero = stage1[7];
  // the first column takes the results before the last column entered,
  // the second the complete ones straight from the running minima
  assign new_first = stage1[16];
  assign new_bypass = stage2[16];
  assign old_column = stage4[14:10];
  assign old_zero = !stage4[6];
  assign parity_enable = stage5[15];
  assign parity_first = stage5[16];
  assign parity_last = stage5[17];
  assign update_next = stage5[15];
  assign first_next = stage5[15] && stage5[16];
  assign update_column = update_column_stage;

  // bank accesses: reads from the issue, writes six cycles after the read;
  // the last column of a pass is forwarded and never written
  wire [2:0] write_bank;

  assign write_bank = {stage5[5:4] == 2'd2, stage5[5:4] == 2'd1, stage5[5:4] == 2'd0} & {3{stage5[15] && !stage5[17]}};

  always @(posedge clk) begin
    if (!rst_n || restart) begin
      bank_read <= 3'd0;
      bank_write <= 3'd0;
    end else begin
      bank_read <= issue_read_bank & {3{issue}};
      bank_write <= write_bank;
    end
  end

  genvar bank;
  generate
    for (bank = 0; bank < 3; bank = bank + 1) begin : g_bank
      always @(posedge clk) begin
        if (!rst_n) begin
          bank_addr[6*bank +: 6] <= 6'd0;
        end else if (issue && issue_read_bank[bank]) begin
          bank_addr[6*bank +: 6] <= {issue_read_slot[0], issue_column};
        end else if (write_bank[bank]) begin
          bank_addr[6*bank +: 6] <= {stage5[3], stage5[14:10]};
        end
      end
    end
  endgenerate

  // shift amounts from the shift table, two cycles before the shifter
  wire [23:0] shifts;
  wire [5:0] shift_current;
  wire [5:0] shift_previous;
  wire [5:0] shift_plus1;
  wire [5:0] shift_plus2;
  wire [5:0] shift_plus3;
  reg [17:0] parity_amounts3;
  reg [17:0] parity_amounts4;

  efe_dec_shift_rom u_shift_rom (
    .column(stage2[14:10]),
    .shifts(shifts)
  );

  wire [1:0] layer_current;
  wire [1:0] layer_plus1;
  wire [1:0] layer_plus2;
  wire [1:0] layer_plus3;

  assign layer_current = stage2[9:8];
  assign layer_plus1 = layer_current + 2'd1;
  assign layer_plus2 = layer_current + 2'd2;
  assign layer_plus3 = layer_current + 2'd3;
  assign shift_current = shifts[6*layer_current +: 6];
  // the layer before is the one three ahead; pass 0 reads natural order
  assign shift_previous = stage2[7] ? 6'd0 : shift_plus3;
  assign shift_plus1 = shifts[6*layer_plus1 +: 6];
  assign shift_plus2 = shifts[6*layer_plus2 +: 6];
  assign shift_plus3 = shifts[6*layer_plus3 +: 6];

  always @(posedge clk) begin
    shift_amount <= shift_current - shift_previous;
    parity_amounts3 <= {shift_plus3 - shift_current, shift_plus2 - shift_current, shift_plus1 - shift_current};
    parity_amounts4 <= parity_amounts3;
    parity_amounts <= parity_amounts4;
  end

  // check-node results: the previous pass's are written from the units.
  // The next layer's old ones are read in cycles 15 to 2: words 0 to 11 into
  // the staging chain, which holds all twelve in cycle 1, and words 12 to 15
  // straight into their units in cycles 1 to 4, after the last use of the
  // current layer's and before the first use of the next
  wire write_window;
  wire [3:0] write_word_index;
  wire read_late;
  wire read_early;
  wire [3:0] read_word_index;
  wire [1:0] read_layer;

  assign write_window = active && cycle >= 5'd4 && cycle <= 5'd19;
  assign write_word_index = cycle[3:0] - 4'd4;
  assign read_late = active && cycle >= 5'd15 && pass >= 6'd3;
  assign read_early = active && cycle <= 5'd2 && pass >= 6'd4;
  assign read_word_index = read_early ? (cycle[3:0] + 4'd13) : (cycle[3:0] - 4'd15);
  assign read_layer = read_early ? pass[1:0] : (pass[1:0] + 2'd1);
  // units load the previous pass's results twice, in cycle 2 without the
  // last column for the first column's message and complete in cycle 3,
  // and old results one cycle after these
  assign load_new_next = active && (cycle == 5'd1 || cycle == 5'd2);
  assign load_old_next[0] = active && cycle == 5'd0;
  assign load_old_next[1] = active && cycle == 5'd1;
  assign load_old_next[2] = active && cycle == 5'd2;
  assign load_old_next[3] = active && cycle == 5'd3;

  // message store ports
  reg sign_read;
  reg [6:0] sign_read_address;
  reg sign_write;
  reg [6:0] sign_write_address;
  reg result_read;
  reg [6:0] result_read_address;
  reg result_write;
  reg [6:0] result_write_address;

  always @(posedge clk) begin
    if (!rst_n || restart) begin
      sign_read <= 1'b0;
      sign_write <= 1'b0;
      result_read <= 1'b0;
      result_write <= 1'b0;
    end else begin
      sign_read <= stage2[15] && stage2[6];
      sign_write <= stage5[15];
      result_read <= read_late || read_early;
      result_write <= write_window && pass != 6'd0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      sign_read_address <= 7'd0;
      sign_write_address <= 7'd0;
      result_read_address <= 7'd0;
      result_write_address <= 7'd0;
    end else begin
      sign_read_address <= {stage2[9:8], stage2[14:10]};
      sign_write_address <= {stage5[9:8], stage5[14:10]};
      result_read_address <= {1'b0, read_layer, read_word_index};
      result_write_address <= {1'b0, pass[1:0] - 2'd1, write_word_index};
    end
  end

  // results written one word a cycle, selected by a one-hot word marker
  reg [15:0] write_word;
  reg [63:0] write_data;
  integer word;

  always @(posedge clk) begin
    if (active && cycle == 5'd3) begin
      write_word <= 16'd1;
    end else begin
      write_word <= {write_word[14:0], 1'b0};
    end
  end

  always @(*) begin
    write_data = 64'd0;
    for (word = 0; word < 16; word = word + 1) begin
      write_data = write_data | ({64{write_word[word]}} & new_words[64*word +: 64]);
    end
  end

  always @(posedge clk) begin
    rf_result_wdata <= write_data;
  end

  assign rf_ren = {result_read, sign_read};
  assign rf_raddr = {result_read_address, sign_read_address};
  assign rf_wen = {result_write, sign_write};
  assign rf_waddr = {result_write_address, sign_write_address};

  // report: a converged frame reports in the cycle after its last pass, a
  // failed one two cycles later, once its syndrome weight is counted
  reg [10:0] channel_errors;
  reg [2:0] queued;
  wire [10:0] channel_field;

  always @(posedge clk) begin
    if (start) begin
      queued <= queue_waiting - 3'd1;
    end
  end

  assign channel_field = (pass == 6'd1) ? bit_errors : channel_errors;

  always @(posedge clk) begin
    if (boundary && pass == 6'd1) begin
      channel_errors <= bit_errors;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || restart) begin
      report_wait <= 2'd0;
    end else if (stop && !zero_syndrome) begin
      report_wait <= 2'd2;
    end else if (report_wait != 2'd0) begin
      report_wait <= report_wait - 2'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || restart) begin
      result_valid <= 1'b0;
      result <= 64'd0;
    end else if (stop && zero_syndrome) begin
      result_valid <= 1'b1;
      result <= {queued, 23'd0, 1'b1, pass - 6'd1, 9'd0, channel_field, bit_errors};
    end else if (report_wait == 2'd1) begin
      result_valid <= 1'b1;
      result <= {queued, 23'd0, 1'b0, pass - 6'd1, syndrome_weight, channel_field, bit_errors};
    end else if (result_taken) begin
      result_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || restart) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= start;
    end
  end

endmodule
