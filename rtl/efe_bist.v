module efe_bist (
  input clk,
  input rst_n,
  input start,
  input [3:0] backgrounds,
  output busy,
  output done,
  output [7:0] fail,
  output t_ram_ce,
  output t_ram_we,
  output [5:0] t_ram_addr,
  output [255:0] t_ram_wdata,
  input [1535:0] ram_rdata,
  output t_rf_ren,
  output [6:0] t_rf_raddr,
  output t_rf_wen,
  output [6:0] t_rf_waddr,
  output [63:0] t_rf_wdata,
  input [127:0] rf_rdata
);

  // march c- elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0),
  // 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  localparam [2:0] ELEMENT_LAST = 3'd5;

  reg busy_q;
  reg done_q;
  reg [7:0] fail_q;
  reg [3:0] mask;
  reg running;
  reg [1:0] drain;

  reg [1:0] background;
  reg [2:0] element;
  reg second;
  reg [6:0] address;

  reg op_read;
  reg op_write;
  reg op_ram_ce;
  reg op_ram_we;
  reg [6:0] op_address;
  reg op_even;
  reg op_odd;

  reg check_ram;
  reg check_rf;
  reg check_even;
  reg check_odd;

  wire selected;
  wire paired;
  wire descending;
  wire is_read;
  wire is_write;
  reg inverse;
  wire [6:0] end_address;
  wire element_end;
  wire march_end;
  wire last_background;
  wire pattern_even;
  wire pattern_odd;

  // current operation
  assign selected = mask[background];
  assign paired = (element != 3'd0) && (element != ELEMENT_LAST);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign is_read = (paired && !second) || (element == ELEMENT_LAST);
  assign is_write = (paired && second) || (element == 3'd0);
  assign end_address = descending ? 7'd0 : 7'd127;
  assign element_end = (address == end_address) && (!paired || second);
  assign march_end = element_end && (element == ELEMENT_LAST);
  assign last_background = background == 2'd3;

  always @(*) begin
    case (element)
      3'd1: inverse = second;
      3'd2: inverse = !second;
      3'd3: inverse = second;
      3'd4: inverse = !second;
      default: inverse = 1'b0;
    endcase
  end

  // bit k of word a is (k + a) mod 2 in checkerboard 0101
  assign pattern_even = inverse ^ ((background == 2'd1) || (background == 2'd2 && address[0]) || (background == 2'd3 && !address[0]));
  assign pattern_odd = inverse ^ ((background == 2'd1) || (background == 2'd2 && !address[0]) || (background == 2'd3 && address[0]));

  // sequencer
  always @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
      mask <= 4'd0;
      running <= 1'b0;
      drain <= 2'd0;
      background <= 2'd0;
      element <= 3'd0;
      second <= 1'b0;
      address <= 7'd0;
    end else if (start) begin
      busy_q <= 1'b1;
      done_q <= 1'b0;
      mask <= backgrounds;
      running <= 1'b1;
      drain <= 2'd0;
      background <= 2'd0;
      element <= 3'd0;
      second <= 1'b0;
      address <= 7'd0;
    end else if (running) begin
      if (!selected || march_end) begin
        background <= background + 2'd1;
        element <= 3'd0;
        second <= 1'b0;
        address <= 7'd0;
        if (last_background) begin
          running <= 1'b0;
          drain <= 2'd1;
        end
      end else if (paired && !second) begin
        second <= 1'b1;
      end else if (element_end) begin
        element <= element + 3'd1;
        second <= 1'b0;
        address <= ((element == 3'd2) || (element == 3'd3)) ? 7'd127 : 7'd0;
      end else begin
        second <= 1'b0;
        address <= descending ? address - 7'd1 : address + 7'd1;
      end
    end else if (drain == 2'd1) begin
      drain <= 2'd2;
    end else if (drain == 2'd2) begin
      drain <= 2'd3;
    end else if (drain == 2'd3) begin
      drain <= 2'd0;
      busy_q <= 1'b0;
      done_q <= 1'b1;
    end
  end

  // operation registers at the macros
  always @(posedge clk) begin
    if (!rst_n || start) begin
      op_read <= 1'b0;
      op_write <= 1'b0;
      op_ram_ce <= 1'b0;
      op_ram_we <= 1'b0;
      op_address <= 7'd0;
      op_even <= 1'b0;
      op_odd <= 1'b0;
    end else begin
      op_read <= running && selected && is_read;
      op_write <= running && selected && is_write;
      op_ram_ce <= running && selected && !address[6];
      op_ram_we <= running && selected && is_write && !address[6];
      op_address <= address;
      op_even <= pattern_even;
      op_odd <= pattern_odd;
    end
  end

  // read data is on rd_out after the edge that performs the read
  always @(posedge clk) begin
    if (!rst_n || start) begin
      check_ram <= 1'b0;
      check_rf <= 1'b0;
      check_even <= 1'b0;
      check_odd <= 1'b0;
    end else begin
      check_ram <= op_ram_ce && !op_ram_we;
      check_rf <= op_read;
      check_even <= op_even;
      check_odd <= op_odd;
    end
  end

  // compare in two stages, 16-bit groups first, since rd_out arrives late
  wire [255:0] expected;
  wire [7:0] mismatch;
  reg [103:0] group_mismatch;

  assign expected = {128{check_odd, check_even}};

  genvar i;
  genvar group;
  generate
    for (i = 0; i < 6; i = i + 1) begin : g_ram
      for (group = 0; group < 16; group = group + 1) begin : g_group
        always @(posedge clk) begin
          group_mismatch[16*i + group] <= rst_n && !start && check_ram && (ram_rdata[i*256 + 16*group +: 16] != expected[16*group +: 16]);
        end
      end
      assign mismatch[i] = |group_mismatch[16*i +: 16];
    end
    for (i = 0; i < 2; i = i + 1) begin : g_rf
      for (group = 0; group < 4; group = group + 1) begin : g_group
        always @(posedge clk) begin
          group_mismatch[96 + 4*i + group] <= rst_n && !start && check_rf && (rf_rdata[i*64 + 16*group +: 16] != expected[16*group +: 16]);
        end
      end
      assign mismatch[6 + i] = |group_mismatch[96 + 4*i +: 4];
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n || start) begin
      fail_q <= 8'd0;
    end else begin
      fail_q <= fail_q | mismatch;
    end
  end

  assign busy = busy_q;
  assign done = done_q;
  assign fail = fail_q;

  assign t_ram_ce = op_ram_ce;
  assign t_ram_we = op_ram_we;
  assign t_ram_addr = op_address[5:0];
  assign t_ram_wdata = {128{op_odd, op_even}};
  assign t_rf_ren = op_read;
  assign t_rf_raddr = op_address;
  assign t_rf_wen = op_write;
  assign t_rf_waddr = op_address;
  assign t_rf_wdata = {32{op_odd, op_even}};

endmodule
