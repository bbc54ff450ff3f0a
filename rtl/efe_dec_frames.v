module efe_dec_frames (
  input clk,
  input rst_n,
  input restart,
  input noise_valid,
  input [255:0] noise_data,
  output noise_ready,
  input decoder_active,
  input [2:0] decoder_banks,
  input start,
  input finish,
  input [2:0] finish_first,
  input [2:0] finish_partner,
  output queue_ready,
  output [2:0] head_slot,
  output [2:0] partner_slot,
  output partner_found,
  output [2:0] queue_waiting,
  output slot_wait,
  input [2:0] bank_read,
  input [2:0] bank_write,
  input [17:0] bank_addr,
  input [511:0] qnew,
  output [5:0] ram_ce,
  output [5:0] ram_we,
  output [35:0] ram_addr,
  output [1535:0] ram_wdata
);

  // slot s is half s[0] (words 0-23 or 32-55) of bank s[2:1]
  reg [5:0] free;
  reg [2:0] queue0;
  reg [2:0] queue1;
  reg [2:0] queue2;
  reg [2:0] queue3;
  reg [2:0] queue_count;
  reg fill_active;
  reg [2:0] fill_slot;
  reg [4:0] fill_column;
  reg fill_half;

  // noise write buffer
  wire [255:0] buffer_head;
  wire [1:0] buffer_count;
  wire bank_idle;
  wire noise_write;
  wire from_buffer;
  wire fill_done;
  wire accept;
  wire push;
  wire pop;
  wire [255:0] noise_word;

  function [2:0] lowest;
    input [5:0] mask;
    begin
      if (mask[0]) begin
        lowest = 3'd0;
      end else if (mask[1]) begin
        lowest = 3'd1;
      end else if (mask[2]) begin
        lowest = 3'd2;
      end else if (mask[3]) begin
        lowest = 3'd3;
      end else if (mask[4]) begin
        lowest = 3'd4;
      end else begin
        lowest = 3'd5;
      end
    end
  endfunction

  function [5:0] bank_slots;
    input [2:0] banks;
    begin
      bank_slots = {banks[2], banks[2], banks[1], banks[1], banks[0], banks[0]};
    end
  endfunction

  // partner: a free slot outside the bank of the head of the queue
  wire [2:0] head_bank;
  wire [5:0] partner_choices;

  assign head_bank = {head_slot[2:1] == 2'd2, head_slot[2:1] == 2'd1, head_slot[2:1] == 2'd0};
  assign partner_choices = free & ~bank_slots(head_bank);
  assign partner_slot = lowest(partner_choices);
  assign partner_found = partner_choices != 6'd0;

  // slots open to the noise: the partner taken by a start this cycle is not
  wire [5:0] available;
  wire [2:0] available_count;
  wire [2:0] partner_bank;
  wire [2:0] banks_busy;
  wire [5:0] preferred;
  wire [2:0] fill_choice;
  wire allocate;

  assign available = free & ~({6{start}} & (6'd1 << partner_slot));
  assign available_count = ({2'd0, available[0]} + {2'd0, available[1]}) + ({2'd0, available[2]} + {2'd0, available[3]}) + ({2'd0, available[4]} + {2'd0, available[5]});
  assign partner_bank = {partner_slot[2:1] == 2'd2, partner_slot[2:1] == 2'd1, partner_slot[2:1] == 2'd0};
  assign banks_busy = decoder_banks | ({3{start}} & (head_bank | partner_bank));
  // lowest open slot, but one in a bank that the decoder leaves alone first,
  // since that bank takes the buffered words at once
  assign preferred = available & ~bank_slots(banks_busy);
  assign fill_choice = (preferred != 6'd0) ? lowest(preferred) : lowest(available);

  // an idle decoder keeps two slots free, so that the frame at the head
  // of the queue always finds a partner in another bank
  assign allocate = (!fill_active || fill_done) && !restart && (available_count >= ((decoder_active || start) ? 3'd1 : 3'd3));

  // a buffered or arriving word is written while the decoder leaves the
  // filling slot's bank alone
  assign bank_idle = !bank_read[fill_slot[2:1]] && !bank_write[fill_slot[2:1]];
  assign from_buffer = buffer_count != 2'd0;
  assign noise_write = fill_active && bank_idle && !restart && (from_buffer || noise_valid);
  assign pop = noise_write && from_buffer;
  assign noise_ready = rst_n && !restart && (buffer_count != 2'd3 || pop);
  assign accept = noise_valid && noise_ready;
  // with the buffer empty a word goes straight to an idle bank
  assign push = accept && !(noise_write && !from_buffer);
  assign noise_word = from_buffer ? buffer_head : noise_data;
  assign fill_done = noise_write && fill_column == 5'd23 && fill_half;

  efe_dec_noise_buffer u_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .clear(restart),
    .push(push),
    .pop(pop),
    .data_in(noise_data),
    .head(buffer_head),
    .count(buffer_count)
  );

  // filling slot
  always @(posedge clk) begin
    if (!rst_n || restart) begin
      fill_active <= 1'b0;
    end else if (allocate) begin
      fill_active <= 1'b1;
    end else if (fill_done) begin
      fill_active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (allocate) begin
      fill_slot <= fill_choice;
      fill_column <= 5'd0;
      fill_half <= 1'b0;
    end else if (noise_write) begin
      fill_half <= !fill_half;
      if (fill_half) begin
        fill_column <= fill_column + 5'd1;
      end
    end
  end

  // free slots
  genvar index;
  generate
    for (index = 0; index < 6; index = index + 1) begin : g_slot
      localparam [2:0] SLOT = index;

      always @(posedge clk) begin
        if (!rst_n || restart) begin
          free[index] <= 1'b1;
        end else if (finish && (finish_first == SLOT || finish_partner == SLOT)) begin
          free[index] <= 1'b1;
        end else if (start && partner_slot == SLOT) begin
          free[index] <= 1'b0;
        end else if (allocate && fill_choice == SLOT) begin
          free[index] <= 1'b0;
        end
      end
    end
  endgenerate

  // queue of filled slots, oldest first
  wire [2:0] enqueue_at;

  assign queue_ready = queue_count != 3'd0;
  assign queue_waiting = queue_count;
  // a noise hold counts as a wait for a slot while no slot is being filled
  assign slot_wait = !fill_active;
  assign head_slot = queue0;
  assign enqueue_at = start ? (queue_count - 3'd1) : queue_count;

  always @(posedge clk) begin
    if (!rst_n || restart) begin
      queue_count <= 3'd0;
    end else if (fill_done && !start) begin
      queue_count <= queue_count + 3'd1;
    end else if (start && !fill_done) begin
      queue_count <= queue_count - 3'd1;
    end
  end

  always @(posedge clk) begin
    if (fill_done && enqueue_at == 3'd0) begin
      queue0 <= fill_slot;
    end else if (start) begin
      queue0 <= queue1;
    end
    if (fill_done && enqueue_at == 3'd1) begin
      queue1 <= fill_slot;
    end else if (start) begin
      queue1 <= queue2;
    end
    if (fill_done && enqueue_at == 3'd2) begin
      queue2 <= fill_slot;
    end else if (start) begin
      queue2 <= queue3;
    end
    if (fill_done && enqueue_at == 3'd3) begin
      queue3 <= fill_slot;
    end
  end

  // macro ports: the decoder's registered access, else a noise write
  genvar macro;
  generate
    for (macro = 0; macro < 6; macro = macro + 1) begin : g_macro
      localparam [2:0] MACRO = macro;
      wire decoder_use;
      wire noise_use;

      assign decoder_use = bank_read[MACRO[2:1]] || bank_write[MACRO[2:1]];
      assign noise_use = noise_write && {fill_slot[2:1], fill_half} == MACRO;
      assign ram_ce[macro] = decoder_use || noise_use;
      assign ram_we[macro] = bank_write[MACRO[2:1]] || noise_use;
      assign ram_addr[6*macro +: 6] = decoder_use ? bank_addr[6*MACRO[2:1] +: 6] : {fill_slot[0], fill_column};
      assign ram_wdata[256*macro +: 256] = bank_write[MACRO[2:1]] ? qnew[256*MACRO[0] +: 256] : noise_word;
    end
  endgenerate

endmodule
