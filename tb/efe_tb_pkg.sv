package efe_tb_pkg;

  // partitions in the case files and bits of bist_fail; the design has CONFIG of them
  localparam int MAX_PARTS = 8;
  localparam int MAXN = 256;
  localparam int BINS = 24;
  localparam int NOISE_CYCLES = 768;
  localparam int PASS_CYCLES = 28;
  localparam int STOP_CYCLES = 2;
  localparam int GAP_CONVERGED = 2;
  localparam int GAP_FAILED = 4;
  localparam int SEARCH_LIMIT = 4000000;
  localparam int RELEASE_CYCLES = 3000;
  localparam int SLOT_MODULUS = 4096;
  localparam int PORT_MODULUS = 2048;

  function automatic bit failed(logic [63:0] report);
    return report[10:0] != 11'd0;
  endfunction

  function automatic int err_bin(logic [63:0] report);
    return (report[10:0] > 23) ? 23 : int'(report[10:0]);
  endfunction

  function automatic int syn_bin(logic [63:0] report);
    return (report[30:22] > 23) ? 23 : int'(report[30:22]);
  endfunction

  function automatic int updates_of(logic [63:0] report);
    return int'(report[36:31]);
  endfunction

  // noise-source fields, bits 63:38 of a report as the design sends it
  function automatic int slot_wait_of(logic [25:0] noise);
    return int'(noise[11:0]);
  endfunction

  function automatic int port_wait_of(logic [25:0] noise);
    return int'(noise[22:12]);
  endfunction

  function automatic int queued_of(logic [25:0] noise);
    return int'(noise[25:23]);
  endfunction

  // decoder time of a frame, 28 cycles a pass and 2 for the stop decision
  function automatic longint decode_cycles(logic [63:0] report);
    return longint'(PASS_CYCLES) * (updates_of(report) + 1) + STOP_CYCLES;
  endfunction

  // from the end of a frame's last pass to the start of the next queued frame
  function automatic longint start_gap(logic [63:0] report);
    return failed(report) ? GAP_FAILED : GAP_CONVERGED;
  endfunction

  // expected reports of the run under way, the records matched against them, and the
  // search that explains the statistics read over AXI4-Lite
  class scoreboard;

    int errors;
    string first_error;

    // partitions as read from CONFIG
    int parts;

    // scenario read from tests/cases, not yet started
    logic [31:0] staged_cfg [52];
    logic [63:0] staged_report [MAX_PARTS][MAXN];
    int staged_n;
    string staged_name;

    // scenario under way
    logic [31:0] run_cfg [52];
    logic [63:0] expected [MAX_PARTS][MAXN];
    int frames_n;
    string run_name;
    bit run_active;
    bit switch_pending;
    longint switch_cycle;
    longint run_start_cycle;
    real run_start_ns;

    int prefix_failed [MAX_PARTS][MAXN + 1];
    int prefix_err [MAX_PARTS][MAXN + 1][BINS];
    int prefix_syn [MAX_PARTS][MAXN + 1][BINS];

    int next_index [MAX_PARTS];
    int record_count [MAX_PARTS];
    longint last_stamp [MAX_PARTS];
    int last_index [MAX_PARTS];
    longint record_stamp [MAX_PARTS][MAXN];
    bit record_seen [MAX_PARTS][MAXN];
    logic [62:0] last_frame_number;
    bit have_last_frame;
    int records_total;

    // noise fields of each frame, from its record or from a read of the partition's NOISE
    bit noise_seen [MAX_PARTS][MAXN];
    logic [25:0] noise_bits [MAX_PARTS][MAXN];

    // statistics and the search's result
    bit reports_known;
    int reports_read [MAX_PARTS];
    longint stat_frames;
    longint stat_err [BINS];
    longint stat_syn [BINS];
    int stat_log;
    int solution [MAX_PARTS];
    int search_lo [MAX_PARTS];
    int search_hi [MAX_PARTS];
    longint nodes;

    function new();
      errors = 0;
      first_error = "";
      parts = 0;
      run_active = 0;
      switch_pending = 0;
      records_total = 0;
      have_last_frame = 0;
      frames_n = 0;
      staged_n = 0;
      reports_known = 0;
    endfunction

    function void error(string text);
      errors++;
      $display("ERROR %0.3f ns: %s", $realtime, text);
      if (first_error == "") begin
        first_error = text;
      end
    endfunction

    function int most_updates_staged();
      int most;
      most = 0;
      for (int p = 0; p < parts; p++) begin
        for (int k = 0; k < staged_n; k++) begin
          most = (updates_of(staged_report[p][k]) > most) ? updates_of(staged_report[p][k]) : most;
        end
      end
      return most;
    endfunction

    function int count_failed_staged();
      int total;
      total = 0;
      for (int p = 0; p < parts; p++) begin
        for (int k = 0; k < staged_n; k++) begin
          total += failed(staged_report[p][k]) ? 1 : 0;
        end
      end
      return total;
    endfunction

    function void stage(string name, string path, logic [31:0] cfg [52], logic [63:0] reports [MAX_PARTS * MAXN]);
      staged_n = int'(cfg[51]);
      staged_name = name;
      for (int i = 0; i < 52; i++) begin
        staged_cfg[i] = cfg[i];
      end
      for (int p = 0; p < parts; p++) begin
        for (int k = 0; k < MAXN; k++) begin
          staged_report[p][k] = (k < staged_n) ? reports[p * staged_n + k] : 64'd0;
          if (k < staged_n && staged_report[p][k][63:38] != 0) begin
            error($sformatf("%s: report %0d of partition %0d has bits above 37 set", path, k, p));
          end
        end
      end
      check_distinct_seeds();
      $display("scenario %s: N %0d, LLR_OFFSET 0x%0h, LLR_GAIN 0x%0h, ITER_LIMIT %0d, %0d failed reports",
               name, staged_n, staged_cfg[48], staged_cfg[49], staged_cfg[50], count_failed_staged());
    endfunction

    // partitions whose seeds differ after the OR with 0x10 must give different reports
    function void check_distinct_seeds();
      for (int p = 0; p < parts; p++) begin
        for (int q = p + 1; q < parts; q++) begin
          bit seeds_differ;
          bit reports_differ;
          seeds_differ = 0;
          reports_differ = 0;
          for (int k = 0; k < 6; k++) begin
            if ((staged_cfg[6 * p + k] | 32'h10) != (staged_cfg[6 * q + k] | 32'h10)) begin
              seeds_differ = 1;
            end
          end
          for (int k = 0; k < staged_n; k++) begin
            if (staged_report[p][k] != staged_report[q][k]) begin
              reports_differ = 1;
            end
          end
          if (seeds_differ && !reports_differ) begin
            error($sformatf("%s: partitions %0d and %0d have distinct seeds and equal reports", staged_name, p, q));
          end
        end
      end
    endfunction

    // CTRL.START accepted: the records switch to the staged scenario once the collector is cleared
    function void started(longint accept_cycle, real accept_ns);
      run_start_cycle = accept_cycle;
      run_start_ns = accept_ns;
      switch_cycle = accept_cycle + 16;
      switch_pending = 1;
    endfunction

    function void stop();
      run_active = 0;
      switch_pending = 0;
    endfunction

    function void switch_if_due(longint now_cycle);
      if (switch_pending && now_cycle >= switch_cycle) begin
        switch_run();
      end
    endfunction

    function void switch_run();
      for (int i = 0; i < 52; i++) begin
        run_cfg[i] = staged_cfg[i];
      end
      frames_n = staged_n;
      run_name = staged_name;
      for (int p = 0; p < parts; p++) begin
        prefix_failed[p][0] = 0;
        for (int b = 0; b < BINS; b++) begin
          prefix_err[p][0][b] = 0;
          prefix_syn[p][0][b] = 0;
        end
        for (int k = 0; k < MAXN; k++) begin
          expected[p][k] = staged_report[p][k];
          record_seen[p][k] = 0;
          record_stamp[p][k] = -1;
          noise_seen[p][k] = 0;
        end
        for (int k = 0; k < frames_n; k++) begin
          int e;
          int s;
          e = err_bin(expected[p][k]);
          s = syn_bin(expected[p][k]);
          prefix_failed[p][k + 1] = prefix_failed[p][k] + (failed(expected[p][k]) ? 1 : 0);
          for (int b = 0; b < BINS; b++) begin
            prefix_err[p][k + 1][b] = prefix_err[p][k][b] + ((e == b) ? 1 : 0);
            prefix_syn[p][k + 1][b] = prefix_syn[p][k][b] + ((s == b) ? 1 : 0);
          end
        end
        next_index[p] = 0;
        record_count[p] = 0;
      end
      have_last_frame = 0;
      run_active = 1;
      switch_pending = 0;
    endfunction

    // one stream record
    function void take_record(logic [63:0] head, logic [63:0] report, longint now_cycle);
      int p;
      int k;
      logic [62:0] number;
      longint stamp;
      switch_if_due(now_cycle);
      // ordered by frame_cycle, then partition
      number = {head[59:0], head[62:60]};
      p = int'(head[62:60]);
      stamp = longint'(head[59:0]);
      records_total++;
      if (head[63]) begin
        error($sformatf("record head 0x%016h has bit 63 set", head));
      end
      if (!run_active) begin
        error($sformatf("record 0x%016h 0x%016h with no run under way", head, report));
        return;
      end
      if (p >= parts) begin
        error($sformatf("record 0x%016h 0x%016h of partition %0d, CONFIG gives %0d partitions", head, report, p, parts));
        return;
      end
      if (have_last_frame && number <= last_frame_number) begin
        error($sformatf("record of frame 0x%0h (partition %0d, cycle %0d) after frame 0x%0h: out of order or repeated",
                        number, p, stamp, last_frame_number));
      end
      last_frame_number = number;
      have_last_frame = 1;
      k = next_index[p];
      while (k < frames_n && !failed(expected[p][k])) begin
        k++;
      end
      if (k >= frames_n) begin
        error($sformatf("record of partition %0d beyond the %0d reports of %s: 0x%016h", p, frames_n, run_name, report));
        return;
      end
      if (report[37:0] != expected[p][k][37:0]) begin
        error($sformatf("partition %0d report %0d of %s: record 0x%016h, expected 0x%016h in bits 37:0",
                        p, k, run_name, report, expected[p][k]));
      end
      note_noise(p, k, report[63:38], "record");
      if (stamp < longint'(NOISE_CYCLES) * (k + 1) - 32) begin
        error($sformatf("partition %0d frame %0d started at cycle %0d, before its noise could be complete", p, k, stamp));
      end
      if (stamp > now_cycle - run_start_cycle + 16) begin
        error($sformatf("partition %0d frame %0d has cycle %0d, later than the present", p, k, stamp));
      end
      // the decoder takes frames in order, 28 (updates + 1) + 2 cycles each, and starts the
      // next one 2 cycles after a converged frame and 4 after a failed one at the earliest
      if (record_count[p] > 0) begin
        longint earliest;
        earliest = last_stamp[p];
        for (int j = last_index[p]; j < k; j++) begin
          earliest += decode_cycles(expected[p][j]) + start_gap(expected[p][j]);
        end
        if (stamp < earliest) begin
          error($sformatf("partition %0d frame %0d started at cycle %0d; frame %0d started at %0d, so not before %0d",
                          p, k, stamp, last_index[p], last_stamp[p], earliest));
        end
      end
      last_stamp[p] = stamp;
      last_index[p] = k;
      record_seen[p][k] = 1;
      record_stamp[p][k] = stamp;
      next_index[p] = k + 1;
      record_count[p]++;
    endfunction

    // a frame's noise fields, seen in its record or in NOISE; both must agree. Frame 0 of a
    // run starts on cleared counts and with no other frame complete. The design counts the
    // generators' first cycle after a restart as a wait for a slot, so up to two hold
    // cycles are allowed there; a count not cleared would show thousands
    function void note_noise(int p, int k, logic [25:0] bits, string source);
      if (k < 0 || k >= frames_n) begin
        return;
      end
      if (noise_seen[p][k] && noise_bits[p][k] != bits) begin
        error($sformatf("partition %0d frame %0d: noise fields 0x%07h from the %s, 0x%07h before", p, k, bits, source,
                        noise_bits[p][k]));
      end
      if (k == 0 && (slot_wait_of(bits) + port_wait_of(bits) > 2 || queued_of(bits) != 0)) begin
        error($sformatf("partition %0d frame 0: slot_wait %0d, port_wait %0d, queued %0d from the %s, at most 2 hold cycles and queued 0 expected",
                        p, slot_wait_of(bits), port_wait_of(bits), queued_of(bits), source));
      end
      noise_seen[p][k] = 1;
      noise_bits[p][k] = bits;
    endfunction

    function void check_statistic_sums();
      longint sum_err;
      longint sum_syn;
      sum_err = 0;
      sum_syn = 0;
      for (int b = 0; b < BINS; b++) begin
        sum_err += stat_err[b];
        sum_syn += stat_syn[b];
        if (stat_err[b] >= 64'h1_0000_0000 || stat_syn[b] >= 64'h1_0000_0000) begin
          error($sformatf("histogram bin %0d has a HI word", b));
        end
      end
      if (sum_err != stat_frames || sum_syn != stat_frames) begin
        error($sformatf("FRAMES %0d, residual-error bins add to %0d, syndrome bins to %0d", stat_frames, sum_err, sum_syn));
      end
    endfunction

    // reports taken per partition that explain FRAMES, both histograms and the log: every
    // recorded report was taken, no report exists before its noise could, and at most two
    // failed reports of a partition (one more for the record held at the stream's head)
    // are taken and not yet on the stream
    function bit search(int log_total, int head_part, int ceiling [MAX_PARTS], int floor_count [MAX_PARTS]);
      int cand [MAX_PARTS];
      longint rem_frames [MAX_PARTS + 1];
      int rem_log [MAX_PARTS + 1];
      int rem_err [MAX_PARTS + 1][BINS];
      int rem_syn [MAX_PARTS + 1][BINS];
      int sum_lo [MAX_PARTS + 1];
      int sum_hi [MAX_PARTS + 1];
      int level;
      nodes = 0;
      for (int p = 0; p < parts; p++) begin
        int limit;
        search_lo[p] = (floor_count[p] > next_index[p]) ? floor_count[p] : next_index[p];
        limit = ceiling[p];
        search_hi[p] = search_lo[p];
        while (search_hi[p] < limit
               && prefix_failed[p][search_hi[p] + 1] - record_count[p] <= 2 + ((p == head_part) ? 1 : 0)) begin
          search_hi[p]++;
        end
      end
      sum_lo[parts] = 0;
      sum_hi[parts] = 0;
      for (int p = parts - 1; p >= 0; p--) begin
        sum_lo[p] = sum_lo[p + 1] + search_lo[p];
        sum_hi[p] = sum_hi[p + 1] + search_hi[p];
      end
      rem_frames[0] = stat_frames;
      rem_log[0] = log_total;
      for (int b = 0; b < BINS; b++) begin
        rem_err[0][b] = int'(stat_err[b]);
        rem_syn[0][b] = int'(stat_syn[b]);
      end
      level = 0;
      cand[0] = search_hi[0] + 1;
      while (nodes < SEARCH_LIMIT) begin
        int n;
        int unsent;
        longint left;
        bit fits;
        nodes++;
        cand[level]--;
        if (cand[level] < search_lo[level]) begin
          if (level == 0) begin
            return 0;
          end
          level--;
          continue;
        end
        n = cand[level];
        unsent = prefix_failed[level][n] - record_count[level];
        if (unsent < 0 || unsent > rem_log[level]) begin
          continue;
        end
        left = rem_frames[level] - n;
        if (left < sum_lo[level + 1] || left > sum_hi[level + 1]) begin
          continue;
        end
        fits = 1;
        for (int b = 0; b < BINS; b++) begin
          rem_err[level + 1][b] = rem_err[level][b] - prefix_err[level][n][b];
          rem_syn[level + 1][b] = rem_syn[level][b] - prefix_syn[level][n][b];
          if (rem_err[level + 1][b] < 0 || rem_syn[level + 1][b] < 0) begin
            fits = 0;
          end
        end
        if (!fits) begin
          continue;
        end
        rem_frames[level + 1] = left;
        rem_log[level + 1] = rem_log[level] - unsent;
        if (level == parts - 1) begin
          if (left == 0 && rem_log[level + 1] == 0) begin
            for (int p = 0; p < parts; p++) begin
              solution[p] = cand[p];
            end
            return 1;
          end
          continue;
        end
        level++;
        cand[level] = search_hi[level] + 1;
      end
      return 0;
    endfunction

    function string counts_text(int values [MAX_PARTS]);
      string text;
      text = "";
      for (int p = 0; p < parts; p++) begin
        text = {text, $sformatf(" %0d", values[p])};
      end
      return text;
    endfunction

    // frames of a partition that can have been reported after this many cycles of running:
    // noise completes frame m no earlier than 768 (m + 1), and the decoder takes frames in
    // order, 28 (updates + 1) + 2 cycles each and 2 or 4 more before the next; a frame past the
    // scenario's last counts as one that stops in its first pass
    function int ceiling_frames(int p, longint active);
      longint free;
      int count;
      free = 0;
      count = 0;
      for (int k = 0; k <= frames_n; k++) begin
        longint ready;
        longint done;
        logic [63:0] report;
        report = (k < frames_n) ? expected[p][k] : 64'd0;
        ready = longint'(NOISE_CYCLES) * (k + 1);
        done = ((ready > free) ? ready : free) + decode_cycles(report);
        if (done <= active) begin
          count = k + 1;
        end
        free = done + start_gap(report);
      end
      return count;
    endfunction

    // frames of a partition that must have been reported: noise completes frame m by
    // 768 (m + 1) + 200, the decoder needs 28 (updates + 1) + 2 cycles for each and starts the
    // next 2 or 4 cycles later, and 3000 cycles are left for the report to wait on its
    // quota and reach the collector
    function int floor_frames(int p, longint active);
      longint free;
      int count;
      free = 0;
      count = 0;
      for (int k = 0; k < frames_n; k++) begin
        longint ready;
        ready = longint'(NOISE_CYCLES) * (k + 1) + 200;
        free = ((ready > free) ? ready : free) + decode_cycles(expected[p][k]) + start_gap(expected[p][k]);
        if (free + 3000 <= active) begin
          count = k + 1;
        end
      end
      return count;
    endfunction

    // mean cycles between successive reports of each partition in steady state, from its
    // records: a failed frame k reports a fixed time after its start and its decoder time,
    // so records of frames j and k of one partition give (report k - report j) / (k - j).
    // j is the first recorded frame from first_frame on, k the last recorded frame, and a
    // partition whose records span fewer than least_span frames is not measured
    real part_cycles [MAX_PARTS];
    int part_first [MAX_PARTS];
    int part_last [MAX_PARTS];

    function real worst_frame_cycles(int first_frame, int least_span, output int worst);
      real most;
      most = -1.0;
      worst = -1;
      for (int p = 0; p < parts; p++) begin
        part_first[p] = -1;
        part_last[p] = -1;
        part_cycles[p] = -1.0;
        for (int k = first_frame; k < frames_n; k++) begin
          if (record_seen[p][k]) begin
            if (part_first[p] < 0) begin
              part_first[p] = k;
            end
            part_last[p] = k;
          end
        end
        if (part_first[p] >= 0 && part_last[p] - part_first[p] >= least_span) begin
          longint first_report;
          longint last_report;
          first_report = record_stamp[p][part_first[p]] + decode_cycles(expected[p][part_first[p]]);
          last_report = record_stamp[p][part_last[p]] + decode_cycles(expected[p][part_last[p]]);
          part_cycles[p] = real'(last_report - first_report) / real'(part_last[p] - part_first[p]);
          if (part_cycles[p] > most) begin
            most = part_cycles[p];
            worst = p;
          end
        end
      end
      return most;
    endfunction

    // frame rate at the noise source. Noise frame k of a partition starts at
    // start(k0) + 768 (k - k0) + W(k) - W(k0), where W is the unwrapped sum of slot_wait and
    // port_wait at the frame's first sample, so frames k0 to k1 - 1 take
    // 768 + (W(k1) - W(k0)) / (k1 - k0) cycles each. k0 is first_frame, and k1 the last frame
    // up to which the noise fields of every frame have been seen; a partition whose window
    // holds fewer than least_span frames is not measured
    real rate_cycles [MAX_PARTS];
    real rate_iterations [MAX_PARTS];
    int rate_first [MAX_PARTS];
    int rate_last [MAX_PARTS];
    longint rate_slot [MAX_PARTS];
    longint rate_port [MAX_PARTS];

    function real noise_frame_cycles(int first_frame, int least_span, output int worst);
      real most;
      most = -1.0;
      worst = -1;
      for (int p = 0; p < parts; p++) begin
        int k;
        longint updates;
        rate_cycles[p] = -1.0;
        rate_first[p] = first_frame;
        rate_last[p] = first_frame;
        rate_slot[p] = 0;
        rate_port[p] = 0;
        if (!noise_seen[p][first_frame]) begin
          continue;
        end
        k = first_frame + 1;
        while (k < frames_n && noise_seen[p][k]) begin
          rate_slot[p] += (slot_wait_of(noise_bits[p][k]) - slot_wait_of(noise_bits[p][k - 1]) + SLOT_MODULUS) % SLOT_MODULUS;
          rate_port[p] += (port_wait_of(noise_bits[p][k]) - port_wait_of(noise_bits[p][k - 1]) + PORT_MODULUS) % PORT_MODULUS;
          k++;
        end
        rate_last[p] = k - 1;
        if (rate_last[p] - first_frame < least_span) begin
          continue;
        end
        updates = 0;
        for (int j = first_frame; j < rate_last[p]; j++) begin
          updates += updates_of(expected[p][j]);
        end
        rate_iterations[p] = real'(updates) / 4.0 / real'(rate_last[p] - first_frame);
        rate_cycles[p] = real'(NOISE_CYCLES) + real'(rate_slot[p] + rate_port[p]) / real'(rate_last[p] - first_frame);
        if (rate_cycles[p] > most) begin
          most = rate_cycles[p];
          worst = p;
        end
      end
      return most;
    endfunction

    // Where frame m + 1 was complete when the decoder started frame m (queued of frame m at
    // least 1), m + 1 starts exactly its decoder time and start gap after m. Two records j
    // and k with every frame between them queued that way must therefore lie exactly that
    // sum apart; the stream must not have been held
    int chains_checked;

    function void check_back_to_back();
      chains_checked = 0;
      for (int p = 0; p < parts; p++) begin
        int j;
        j = -1;
        for (int k = 0; k < frames_n; k++) begin
          if (!record_seen[p][k]) begin
            continue;
          end
          if (j >= 0) begin
            bit queued_through;
            longint expected_stamp;
            queued_through = 1;
            expected_stamp = record_stamp[p][j];
            for (int m = j; m < k; m++) begin
              if (!noise_seen[p][m] || queued_of(noise_bits[p][m]) == 0) begin
                queued_through = 0;
              end
              expected_stamp += decode_cycles(expected[p][m]) + start_gap(expected[p][m]);
            end
            if (queued_through) begin
              chains_checked++;
              if (record_stamp[p][k] != expected_stamp) begin
                error($sformatf("partition %0d frame %0d started at cycle %0d; every frame from %0d on was queued behind the one before, so %0d",
                                p, k, record_stamp[p][k], j, expected_stamp));
              end
            end
          end
          j = k;
        end
      end
    endfunction

    // the statistics as read, explained by the reports; extra allows records that left the log
    function void account(string where, longint active, int head_part, int extra_max, bit use_floor);
      bit found;
      string limit_text;
      int ceiling [MAX_PARTS];
      int floor_count [MAX_PARTS];
      int most;
      limit_text = "";
      most = 0;
      for (int p = 0; p < parts; p++) begin
        ceiling[p] = ceiling_frames(p, active);
        floor_count[p] = use_floor ? floor_frames(p, active) : 0;
        if (ceiling[p] > most) begin
          most = ceiling[p];
        end
      end
      check_statistic_sums();
      if (most > frames_n) begin
        error($sformatf("%s: the run may have made %0d frames a partition, %s has %0d", where, most, run_name, frames_n));
        for (int p = 0; p < parts; p++) begin
          ceiling[p] = (ceiling[p] > frames_n) ? frames_n : ceiling[p];
        end
      end
      // the reports taken from each partition, as its REPORTS register gives them, must lie
      // within the schedule's bounds and then fix the search
      if (reports_known) begin
        longint total;
        total = 0;
        for (int p = 0; p < parts; p++) begin
          total += reports_read[p];
          if (reports_read[p] > ceiling[p] || reports_read[p] < floor_count[p]) begin
            error($sformatf("%s: REPORTS of partition %0d reads %0d, the schedule gives %0d to %0d", where, p,
                            reports_read[p], floor_count[p], ceiling[p]));
          end
          ceiling[p] = (reports_read[p] < frames_n) ? reports_read[p] : frames_n;
          floor_count[p] = ceiling[p];
        end
        if (total != stat_frames) begin
          error($sformatf("%s: REPORTS add up to %0d, FRAMES reads %0d", where, total, stat_frames));
        end
      end
      found = 0;
      for (int extra = 0; extra <= extra_max && !found; extra++) begin
        found = search(stat_log + extra, head_part, ceiling, floor_count);
      end
      if (nodes >= SEARCH_LIMIT) begin
        limit_text = ", limit reached";
      end
      if (found) begin
        $display("%s: FRAMES %0d, LOG_COUNT %0d, reports taken per partition%s, records%s (search %0d)",
                 where, stat_frames, stat_log, counts_text(solution), counts_text(record_count), nodes);
      end
      else begin
        error($sformatf("%s: no count of reports per partition explains FRAMES %0d, the histograms and LOG_COUNT %0d (records%s, reports%s to%s, search %0d%s)",
                        where, stat_frames, stat_log, counts_text(record_count), counts_text(search_lo),
                        counts_text(search_hi), nodes, limit_text));
        for (int b = 0; b < BINS; b++) begin
          $display("  bin %0d: residual %0d, syndrome %0d", b, stat_err[b], stat_syn[b]);
        end
      end
      if (use_floor) begin
        check_released(where, active);
      end
    endfunction

    // with the stream flowing, a log entry leaves once the frames in flight that are older
    // than it have been taken, which is at most one decoder frame and a quota wait after its
    // own report. A failed report overdue by RELEASE_CYCLES more than the lower bound above
    // must have left as a record
    function void check_released(string where, longint active);
      for (int p = 0; p < parts; p++) begin
        int due;
        due = (active > RELEASE_CYCLES) ? floor_frames(p, active - RELEASE_CYCLES) : 0;
        if (record_count[p] < prefix_failed[p][due]) begin
          error($sformatf("%s: partition %0d has %0d records, but %0d of its first %0d frames failed and are long overdue",
                          where, p, record_count[p], prefix_failed[p][due], due));
        end
      end
    endfunction

    // every partition that CONFIG counts has reported; take_record refuses records of any other
    function void check_reporting(string where);
      int reporting;
      reporting = 0;
      for (int p = 0; p < parts; p++) begin
        if (solution[p] > 0) begin
          reporting++;
        end
        else begin
          error($sformatf("%s: partition %0d of the %0d in CONFIG has no report taken", where, p, parts));
        end
      end
      $display("%s: %0d partitions reported, CONFIG %0d", where, reporting, parts);
    endfunction

    function int at_quota();
      int count;
      count = 0;
      for (int p = 0; p < parts; p++) begin
        if (prefix_failed[p][solution[p]] - record_count[p] >= 2) begin
          count++;
        end
      end
      return count;
    endfunction

    // records of partitions with distinct seeds must differ
    function void check_partitions_differ();
      for (int p = 0; p < parts; p++) begin
        for (int q = p + 1; q < parts; q++) begin
          bit same;
          int shared;
          same = 1;
          shared = 0;
          for (int k = 0; k < frames_n; k++) begin
            if (record_seen[p][k] || record_seen[q][k]) begin
              shared++;
              if (record_seen[p][k] != record_seen[q][k] || expected[p][k] != expected[q][k]) begin
                same = 0;
              end
            end
          end
          if (shared > 0 && same) begin
            error($sformatf("partitions %0d and %0d sent the same records", p, q));
          end
        end
      end
    endfunction

    // power window of the peak run, in cycles of the collector's counter: every decoder is
    // busy from the start of its frame 0, and a noise source stalls only when a frame
    // completes with four frames queued; frame j completes no earlier than 768 j - 64
    // cycles after frame 0 started, and a decoder's starts are at the latest the records'
    // frame cycles
    longint window_start;
    longint window_end;
    int gaps_checked;

    function bit peak_window();
      longint stall_at;
      longint start_bound [MAXN];
      int at_limit;
      window_start = 0;
      window_end = 64'h7fffffffffffffff;
      at_limit = 0;
      gaps_checked = 0;
      for (int p = 0; p < parts; p++) begin
        bit late;
        late = 0;
        if (!record_seen[p][0]) begin
          error($sformatf("peak: frame 0 of partition %0d made no record, so its start is not known", p));
          return 0;
        end
        if (record_stamp[p][0] > window_start) begin
          window_start = record_stamp[p][0];
        end
        for (int k = 0; k < frames_n; k++) begin
          if (updates_of(expected[p][k]) == 48) begin
            at_limit++;
          end
          // latest start: the record's, else the next record's less the decoder time
          // and start gaps between them, else none (taken as not started)
          start_bound[k] = 64'h7fffffffffffffff;
          begin
            longint between;
            between = 0;
            for (int j = k; j < frames_n; j++) begin
              if (record_seen[p][j]) begin
                start_bound[k] = record_stamp[p][j] - between;
                break;
              end
              between += decode_cycles(expected[p][j]) + start_gap(expected[p][j]);
            end
          end
          // a frame already queued starts exactly 2 cycles after a converged frame's last
          // pass and 4 after a failed one's; the stream is never held here, so the
          // report register is free by then
          if (k > 0 && record_seen[p][k] && record_seen[p][k - 1]
              && record_stamp[p][0] + longint'(NOISE_CYCLES) * k + 48
                 <= record_stamp[p][k - 1] + decode_cycles(expected[p][k - 1])) begin
            longint gap;
            gap = record_stamp[p][k] - record_stamp[p][k - 1] - decode_cycles(expected[p][k - 1]);
            gaps_checked++;
            if (gap != start_gap(expected[p][k - 1]) && !late) begin
              late = 1;
              error($sformatf("peak: partition %0d frame %0d started %0d cycles after frame %0d ended by the schedule, which gives %0d",
                              p, k, gap, k - 1, start_gap(expected[p][k - 1])));
            end
          end
        end
        stall_at = -1;
        for (int j = 0; j < frames_n; j++) begin
          longint complete;
          int started_count;
          complete = record_stamp[p][0] + longint'(NOISE_CYCLES) * j - 64;
          started_count = 0;
          for (int k = 0; k < frames_n; k++) begin
            if (start_bound[k] <= complete) begin
              started_count++;
            end
          end
          if (j + 1 - started_count >= 4) begin
            stall_at = complete;
            break;
          end
        end
        if (stall_at < 0) begin
          error($sformatf("peak: partition %0d could not stall within the %0d frames of the scenario", p, frames_n));
          return 0;
        end
        if (stall_at < window_end) begin
          window_end = stall_at;
        end
      end
      window_end = window_end - 32;
      $display("peak: %0d of %0d reports at 48 updates; every decoder busy from cycle %0d, first stall possible at cycle %0d; %0d queued starts checked",
               at_limit, parts * frames_n, window_start, window_end + 32, gaps_checked);
      if (gaps_checked < parts) begin
        error($sformatf("peak: only %0d starts of queued frames seen", gaps_checked));
      end
      if (window_end - window_start < 2000) begin
        error($sformatf("peak window of %0d cycles is too short", window_end - window_start));
        return 0;
      end
      return 1;
    endfunction

  endclass

endpackage
