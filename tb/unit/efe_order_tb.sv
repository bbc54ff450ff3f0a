`timescale 1ns/1ps

module efe_order_tb;

  localparam int PARTS = 8;
  localparam longint TOP = 64'h0FFF_FFFF_FFFF_FFFF;
  localparam longint WRAP_48 = 64'h0001_0000_0000_0000;

  int errors;
  int checks;
  bit bad;

  task automatic fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %s", text);
    end
  endtask

  // compare and older units
  logic [59:0] less_a;
  logic [59:0] less_b;
  wire less;
  logic [64:0] older_a;
  logic [64:0] older_b;
  wire a_older;

  efe_col_less #(
    .WIDTH (60)
  ) u_less (
    .a    (less_a),
    .b    (less_b),
    .less (less)
  );

  efe_col_older u_older (
    .a       (older_a),
    .b       (older_b),
    .a_older (a_older)
  );

  task automatic check_less(longint a, longint b);
    bit expected;
    less_a = a[59:0];
    less_b = b[59:0];
    #1;
    expected = (a[59:0] < b[59:0]);
    if (bad && a == WRAP_48 - 1 && b == WRAP_48) begin
      expected = 1'b0;
    end
    checks++;
    if (less !== expected) begin
      fail($sformatf("less(0x%015h, 0x%015h) = %b, expected %b", a[59:0], b[59:0], less, expected));
    end
  endtask

  task automatic check_older(bit a_valid, longint a_stamp, bit b_valid, longint b_stamp);
    bit expected;
    older_a = {a_valid, 1'b1, 3'd2, a_stamp[59:0]};
    older_b = {b_valid, 1'b0, 3'd5, b_stamp[59:0]};
    #1;
    expected = a_valid && (!b_valid || a_stamp[59:0] <= b_stamp[59:0]);
    checks++;
    if (a_older !== expected) begin
      fail($sformatf("older(valid %0d 0x%015h, valid %0d 0x%015h) = %b, expected %b", a_valid, a_stamp[59:0], b_valid,
                     b_stamp[59:0], a_older, expected));
    end
  endtask

  // stamps that straddle the 48-bit boundary and the top of the 60-bit count
  function automatic longint pick_stamp(int region);
    longint offset;
    offset = longint'($urandom_range(0, 255));
    case (region)
      0: return WRAP_48 - 128 + offset;
      1: return TOP - offset;
      2: return longint'({$urandom, $urandom}) & TOP;
      default: return offset;
    endcase
  endfunction

  // error log
  logic clk;
  logic rst_n;
  logic clear;
  logic insert_valid;
  logic [2:0] insert_partition;
  logic [59:0] insert_stamp;
  logic [63:0] insert_report;
  logic [PARTS-1:0] head_valid;
  logic [60*PARTS-1:0] head;
  logic stream_free;
  wire release_valid;
  wire [62:0] release_key;
  wire [63:0] release_report;
  wire [PARTS-1:0] partition_full;
  wire [4:0] count;

  efe_error_log #(
    .NUM_PARTITIONS (PARTS)
  ) u_log (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .insert_valid     (insert_valid),
    .insert_partition (insert_partition),
    .insert_stamp     (insert_stamp),
    .insert_report    (insert_report),
    .head_valid       (head_valid),
    .head             (head),
    .stream_free      (stream_free),
    .release_valid    (release_valid),
    .release_key      (release_key),
    .release_report   (release_report),
    .partition_full   (partition_full),
    .count            (count)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // releases as they leave, one key and report each
  logic [62:0] released_key [$];
  logic [63:0] released_report [$];

  always @(posedge clk) begin
    if (rst_n && release_valid) begin
      released_key.push_back(release_key);
      released_report.push_back(release_report);
    end
  end

  // the entries of one round, two a partition in frame order, sorted by frame number
  logic [62:0] entry_key [$];
  logic [63:0] entry_report [$];

  // Partition 7 keeps a frame in flight at blocker_stamp while the entries go in, so
  // that only entries older than that frame may leave. Partitions 0 to 6 take two
  // entries each.
  task automatic log_round(int region, longint blocker_stamp, string name);
    longint stamps [7][2];
    logic [62:0] sorted [$];
    logic [62:0] allowed [$];
    int expected_count;
    for (int p = 0; p < 7; p++) begin
      longint first;
      longint second;
      first = pick_stamp(region);
      second = pick_stamp(region);
      // two partitions share a frame cycle, which the partition index orders
      if (p == 3) begin
        first = stamps[2][0];
      end
      if (first > second) begin
        longint swap;
        swap = first;
        first = second;
        second = swap;
      end
      if (first == second) begin
        second = (first == TOP) ? first : first + 1;
        first = (first == TOP) ? first - 1 : first;
      end
      stamps[p][0] = first;
      stamps[p][1] = second;
    end
    entry_key.delete();
    entry_report.delete();
    released_key.delete();
    released_report.delete();

    // every partition's next frame is in flight until its report enters the log
    @(negedge clk);
    head_valid = '0;
    head = '0;
    for (int p = 0; p < 7; p++) begin
      head_valid[p] = 1'b1;
      head[60*p +: 60] = stamps[p][0][59:0];
    end
    head_valid[7] = 1'b1;
    head[60*7 +: 60] = blocker_stamp[59:0];
    repeat (4) @(negedge clk);
    for (int e = 0; e < 2; e++) begin
      for (int p = 0; p < 7; p++) begin
        logic [63:0] report;
        report = {$urandom, $urandom};
        report[10:0] = 11'd1 + 11'(p);
        insert_valid = 1'b1;
        insert_partition = 3'(p);
        insert_stamp = stamps[p][e][59:0];
        insert_report = report;
        entry_key.push_back({stamps[p][e][59:0], 3'(p)});
        entry_report.push_back(report);
        // the stamp queue pops on the edge at which the entry goes in
        @(negedge clk);
        insert_valid = 1'b0;
        head_valid[p] = (e == 0);
        head[60*p +: 60] = stamps[p][1][59:0];
      end
    end
    repeat (8) @(negedge clk);
    if (count != 5'd14 - 5'(released_key.size())) begin
      fail($sformatf("%s: LOG_COUNT %0d with 14 entries in and %0d out", name, count, released_key.size()));
    end

    // entries younger than the blocked frame stay
    sorted = entry_key;
    sorted.sort();
    allowed.delete();
    foreach (sorted[i]) begin
      if (sorted[i] < {blocker_stamp[59:0], 3'd7}) begin
        allowed.push_back(sorted[i]);
      end
    end
    repeat (80) @(negedge clk);
    checks++;
    if (released_key.size() != allowed.size()) begin
      fail($sformatf("%s: %0d entries left while partition 7's frame at 0x%015h is in flight, %0d are older than it",
                     name, released_key.size(), blocker_stamp[59:0], allowed.size()));
    end

    // the frame in flight is taken; every entry leaves in frame order
    head_valid[7] = 1'b0;
    repeat (120) @(negedge clk);
    checks++;
    if (released_key.size() != 14) begin
      fail($sformatf("%s: %0d of 14 entries released", name, released_key.size()));
    end
    expected_count = (released_key.size() < 14) ? released_key.size() : 14;
    for (int i = 0; i < expected_count; i++) begin
      int j;
      logic [62:0] wanted;
      wanted = sorted[i];
      if (bad && region == 0 && i == 5) begin
        wanted = sorted[i + 1];
      end
      checks++;
      if (released_key[i] !== wanted) begin
        fail($sformatf("%s: release %0d has frame number {0x%015h, %0d}, expected {0x%015h, %0d}", name, i,
                       released_key[i][62:3], released_key[i][2:0], wanted[62:3], wanted[2:0]));
      end
      j = -1;
      foreach (entry_key[m]) begin
        if (entry_key[m] == released_key[i]) begin
          j = m;
        end
      end
      checks++;
      if (j < 0 || released_report[i] !== entry_report[j]) begin
        fail($sformatf("%s: release %0d carries report 0x%016h, not its entry's", name, i, released_report[i]));
      end
    end
    if (count != 5'd0) begin
      fail($sformatf("%s: LOG_COUNT %0d after every release", name, count));
    end
    $display("%s: 14 entries, %0d released while a frame at 0x%015h was in flight, then all in frame order", name,
             allowed.size(), blocker_stamp[59:0]);
  endtask

  initial begin
    errors = 0;
    checks = 0;
    bad = $test$plusargs("bad");
    rst_n = 1'b0;
    clear = 1'b0;
    insert_valid = 1'b0;
    insert_partition = 3'd0;
    insert_stamp = 60'd0;
    insert_report = 64'd0;
    head_valid = '0;
    head = '0;
    stream_free = 1'b1;
    older_a = '0;
    older_b = '0;

    // the compare at the 48-bit boundary, at the top of the count and at random
    check_less(WRAP_48 - 1, WRAP_48);
    check_less(WRAP_48, WRAP_48 - 1);
    check_less(WRAP_48, WRAP_48);
    check_less(WRAP_48 + 5, 5);
    check_less(5, WRAP_48 + 5);
    check_less(WRAP_48 - 1, 2 * WRAP_48);
    check_less(TOP, TOP - 1);
    check_less(TOP - 1, TOP);
    check_less(0, TOP);
    check_less(TOP, 0);
    check_less(TOP, TOP);
    check_less(TOP - WRAP_48, TOP);
    for (int bit_index = 0; bit_index < 60; bit_index++) begin
      longint base;
      base = longint'({$urandom, $urandom}) & TOP;
      check_less(base & ~(64'd1 << bit_index), base | (64'd1 << bit_index));
      check_less(base | (64'd1 << bit_index), base & ~(64'd1 << bit_index));
    end
    for (int i = 0; i < 4000; i++) begin
      longint a;
      longint b;
      a = pick_stamp(i % 3);
      b = (i % 4 == 0) ? a : pick_stamp((i / 3) % 3);
      check_less(a, b);
    end
    check_older(1, WRAP_48, 1, WRAP_48 - 1);
    check_older(1, WRAP_48 - 1, 1, WRAP_48);
    check_older(1, TOP, 1, TOP);
    check_older(1, TOP, 0, 0);
    check_older(0, 0, 1, TOP);
    check_older(1, TOP - 1, 1, TOP);
    for (int i = 0; i < 1000; i++) begin
      check_older($urandom_range(0, 7) != 0, pick_stamp(i % 3), $urandom_range(0, 7) != 0, pick_stamp((i + 1) % 3));
    end
    $display("compare: %0d cases at the 48-bit boundary, at the top of 60 bits and at random", checks);

    // the log's release order
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    log_round(0, WRAP_48, "log across 2^48");
    log_round(1, TOP - 100, "log below 2^60");
    log_round(2, longint'({$urandom, $urandom}) & TOP, "log at random");
    log_round(0, WRAP_48 - 200, "log across 2^48, blocked below every entry");
    log_round(1, TOP, "log below 2^60, blocked above every entry");

    if (errors == 0) begin
      $display("UNIT PASS efe_order_tb, %0d checks", checks);
    end
    else begin
      $display("UNIT FAIL efe_order_tb, %0d of %0d checks failed", errors, checks);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("UNIT FAIL efe_order_tb, no end after 200 us");
    $finish;
  end

endmodule
