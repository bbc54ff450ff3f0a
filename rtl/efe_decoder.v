module efe_decoder (
  input clk,
  input rst_n,
  input restart,
  input [3:0] iter_limit,
  input noise_valid,
  input [255:0] noise_data,
  output noise_ready,
  output slot_wait,
  output frame_start,
  output result_valid,
  output [63:0] result,
  input result_taken,
  output [5:0] ram_ce,
  output [5:0] ram_we,
  output [35:0] ram_addr,
  output [1535:0] ram_wdata,
  input [1535:0] ram_rdata,
  output [1:0] rf_ren,
  output [13:0] rf_raddr,
  input [127:0] rf_rdata,
  output [1:0] rf_wen,
  output [13:0] rf_waddr,
  output [127:0] rf_wdata
);

  // sequencing
  wire queue_ready;
  wire [2:0] head_slot;
  wire [2:0] partner_slot;
  wire partner_found;
  wire start;
  wire stop;
  wire active;
  wire [2:0] slot_first;
  wire [2:0] slot_partner;
  wire [2:0] bank_read;
  wire [2:0] bank_write;
  wire [17:0] bank_addr;
  wire [2:0] read_select;
  wire read_forward;
  wire new_first;
  wire new_bypass;
  wire [2:0] queue_waiting;
  wire [4:0] new_column;
  wire new_zero;
  wire [5:0] shift_amount;
  wire [17:0] parity_amounts;
  wire [4:0] old_column;
  wire old_zero;
  wire parity_enable;
  wire parity_first;
  wire parity_last;
  wire update_next;
  wire first_next;
  wire [4:0] update_column;
  wire load_new_next;
  wire [3:0] load_old_next;
  wire [63:0] rf_result_wdata;
  wire [1023:0] new_words;
  wire zero_syndrome;
  wire [10:0] bit_errors;
  wire [8:0] syndrome_weight;

  efe_dec_sequencer u_sequencer (
    .clk(clk),
    .rst_n(rst_n),
    .restart(restart),
    .iter_limit(iter_limit),
    .queue_ready(queue_ready),
    .head_slot(head_slot),
    .partner_slot(partner_slot),
    .partner_found(partner_found),
    .queue_waiting(queue_waiting),
    .start(start),
    .stop(stop),
    .active(active),
    .slot_first(slot_first),
    .slot_partner(slot_partner),
    .frame_start(frame_start),
    .bank_read(bank_read),
    .bank_write(bank_write),
    .bank_addr(bank_addr),
    .read_select(read_select),
    .read_forward(read_forward),
    .new_column(new_column),
    .new_zero(new_zero),
    .new_first(new_first),
    .new_bypass(new_bypass),
    .shift_amount(shift_amount),
    .parity_amounts(parity_amounts),
    .old_column(old_column),
    .old_zero(old_zero),
    .parity_enable(parity_enable),
    .parity_first(parity_first),
    .parity_last(parity_last),
    .update_next(update_next),
    .first_next(first_next),
    .update_column(update_column),
    .load_new_next(load_new_next),
    .load_old_next(load_old_next),
    .rf_ren(rf_ren),
    .rf_raddr(rf_raddr),
    .rf_wen(rf_wen),
    .rf_waddr(rf_waddr),
    .rf_result_wdata(rf_result_wdata),
    .new_words(new_words),
    .zero_syndrome(zero_syndrome),
    .bit_errors(bit_errors),
    .syndrome_weight(syndrome_weight),
    .result_valid(result_valid),
    .result(result),
    .result_taken(result_taken)
  );

  // frame slots, noise writes and macro ports
  wire [511:0] qnew;
  wire [2:0] decoder_banks;

  assign decoder_banks[0] = active && (slot_first[2:1] == 2'd0 || slot_partner[2:1] == 2'd0);
  assign decoder_banks[1] = active && (slot_first[2:1] == 2'd1 || slot_partner[2:1] == 2'd1);
  assign decoder_banks[2] = active && (slot_first[2:1] == 2'd2 || slot_partner[2:1] == 2'd2);

  efe_dec_frames u_frames (
    .clk(clk),
    .rst_n(rst_n),
    .restart(restart),
    .noise_valid(noise_valid),
    .noise_data(noise_data),
    .noise_ready(noise_ready),
    .decoder_active(active),
    .decoder_banks(decoder_banks),
    .start(start),
    .finish(stop),
    .finish_first(slot_first),
    .finish_partner(slot_partner),
    .queue_ready(queue_ready),
    .head_slot(head_slot),
    .partner_slot(partner_slot),
    .partner_found(partner_found),
    .queue_waiting(queue_waiting),
    .slot_wait(slot_wait),
    .bank_read(bank_read),
    .bank_write(bank_write),
    .bank_addr(bank_addr),
    .qnew(qnew),
    .ram_ce(ram_ce),
    .ram_we(ram_we),
    .ram_addr(ram_addr),
    .ram_wdata(ram_wdata)
  );

  // posterior path
  wire [63:0] new_use_min1;
  wire [63:0] new_use_min2;
  wire [319:0] new_min1;
  wire [319:0] new_min2;
  wire [63:0] new_negative;
  wire [63:0] old_use_min1;
  wire [63:0] old_use_min2;
  wire [319:0] old_min1;
  wire [319:0] old_min2;
  wire [63:0] old_negative;
  wire [63:0] posterior_hard;
  wire [63:0] shifted_hard;

  efe_dec_posterior u_posterior (
    .clk(clk),
    .read_select(read_select),
    .read_forward(read_forward),
    .ram_rdata(ram_rdata),
    .new_use_min1(new_use_min1),
    .new_use_min2(new_use_min2),
    .new_min1(new_min1),
    .new_min2(new_min2),
    .new_negative(new_negative),
    .shift_amount(shift_amount),
    .old_use_min1(old_use_min1),
    .old_use_min2(old_use_min2),
    .old_min1(old_min1),
    .old_min2(old_min2),
    .old_negative(old_negative),
    .posterior_hard(posterior_hard),
    .shifted_hard(shifted_hard),
    .qnew(qnew)
  );

  // check-node units, one per lane; the staging chain holds words 0 to 11,
  // enters at units 44 to 47 and moves four units down each cycle, and
  // units 48 to 63 take words 12 to 15 from the message store directly
  wire [63:0] qnew_signs;
  wire [1023:0] staging;
  wire [1023:0] staging_in;
  wire [63:0] load_old_unit;

  assign staging_in[767:0] = {rf_rdata[127:64], staging[767:64]};
  assign staging_in[1023:768] = {4{rf_rdata[127:64]}};
  assign load_old_unit = {{4{load_old_next[3]}}, {4{load_old_next[2]}}, {4{load_old_next[1]}}, {52{load_old_next[0]}}};

  genvar lane;
  generate
    for (lane = 0; lane < 64; lane = lane + 1) begin : g_lane
      assign qnew_signs[lane] = qnew[8*lane + 7];

      efe_dec_check_node #(
        .STAGED(lane < 48)
      ) u_check_node (
        .clk(clk),
        .update_next(update_next),
        .first_next(first_next),
        .update_column(update_column),
        .qnew(qnew[8*lane +: 8]),
        .load_new_next(load_new_next),
        .new_column(new_column),
        .new_zero(new_zero),
        .new_first(new_first),
        .new_bypass(new_bypass),
        .staging_in(staging_in[16*lane +: 16]),
        .staging(staging[16*lane +: 16]),
        .load_old_next(load_old_unit[lane]),
        .old_column(old_column),
        .old_zero(old_zero),
        .old_edge(rf_rdata[lane]),
        .new_use_min1(new_use_min1[lane]),
        .new_use_min2(new_use_min2[lane]),
        .new_min1(new_min1[5*lane +: 5]),
        .new_min2(new_min2[5*lane +: 5]),
        .new_negative(new_negative[lane]),
        .old_use_min1(old_use_min1[lane]),
        .old_use_min2(old_use_min2[lane]),
        .old_min1(old_min1[5*lane +: 5]),
        .old_min2(old_min2[5*lane +: 5]),
        .old_negative(old_negative[lane]),
        .new_word(new_words[16*lane +: 16])
      );
    end
  endgenerate

  assign rf_wdata = {rf_result_wdata, qnew_signs};

  // syndrome and bit errors
  efe_dec_syndrome u_syndrome (
    .clk(clk),
    .enable(parity_enable),
    .first(parity_first),
    .last(parity_last),
    .hard(shifted_hard),
    .amounts(parity_amounts),
    .zero(zero_syndrome),
    .weight(syndrome_weight)
  );

  efe_dec_bit_errors u_bit_errors (
    .clk(clk),
    .hard(posterior_hard),
    .enable(parity_enable),
    .first(parity_first),
    .count(bit_errors)
  );

endmodule
