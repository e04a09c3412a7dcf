`timescale 1ns/1ps

module rtu_tb;

  // CASE STORAGE
  localparam int MAX_LEAVES = 1024;
  localparam int MAX_RAYS   = 8192;
  localparam int MAX_BEATS  = 16384;
  localparam int MAX_CANDS  = 65536;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_LANE_MASK  = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_RAYS       = 12'h010;
  localparam logic [11:0] ADDR_SHELLS     = 12'h014;
  localparam logic [11:0] ADDR_CANDS      = 12'h018;
  localparam logic [11:0] ADDR_STALLS     = 12'h01C;
  localparam logic [11:0] ADDR_OVERSIZE   = 12'h020;
  localparam logic [11:0] ADDR_BAD_RAYS   = 12'h024;
  localparam logic [11:0] ADDR_BAD_SHELLS = 12'h028;

  // BENCH LIMITS
  localparam int APB_WAIT_LIMIT = 64;     // pclk cycles in the access phase
  localparam int IDLE_LIMIT     = 3000;   // clk cycles without any transfer
  localparam int DRAIN_CYCLES   = 200;
  localparam int LATENCY_LIMIT  = 64;
  localparam int HISTORY        = 256;
  localparam int LEAF_SLOTS     = 4;      // shell-ID table
  localparam int FREEZE_CYCLES  = 100;    // clk cycles without any transfer before a frozen read
  localparam int FREEZE_LIMIT   = 12;     // freezes in the stalls run

  // A counter may be kept a few register stages behind its port, so a
  // snapshot is allowed to trail the port's own count by this many cycles.
  localparam int COUNTER_LAG = 4;

  // Candidate sink behaviour
  localparam int READY_HIGH  = 0;
  localparam int READY_SHORT = 1;
  localparam int READY_LONG  = 2;

  // PORTS
  logic         clk         = 1'b0;
  logic         pclk        = 1'b0;
  logic         rst_n       = 1'b1;
  logic         presetn     = 1'b1;
  logic         ray_valid   = 1'b0;
  logic [271:0] ray_data    = '0;
  logic         ray_ready;
  logic         shell_valid = 1'b0;
  logic [511:0] shell_data  = '0;
  logic         shell_ready;
  logic         cand_valid;
  logic [79:0]  cand_data;
  logic         cand_ready  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en     = 1'b0;
  logic [5:0]   scan_in     = '0;
  logic [5:0]   scan_out;

  rtu_top dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .ray_valid   (ray_valid),
    .ray_data    (ray_data),
    .ray_ready   (ray_ready),
    .shell_valid (shell_valid),
    .shell_data  (shell_data),
    .shell_ready (shell_ready),
    .cand_valid  (cand_valid),
    .cand_data   (cand_data),
    .cand_ready  (cand_ready),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  real clk_period_ns = 1.0667;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 1.0667;
    end
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // pclk runs at its own phase, unrelated to clk
  initial begin
    #1.713;
    forever begin
      #2.5;
      pclk = ~pclk;
    end
  end

  // An asynchronous input must never change in the time step of a clk edge,
  // or the edge sees either value.
  task automatic between_clk_edges();
    @(posedge clk);
    #(clk_period_ns * 0.3);
  endtask

  // RANDOM NUMBERS
  // One generator per process, so that a run repeats exactly for a seed.
  logic [31:0] main_state  = 32'h1234_5678;
  logic [31:0] drive_state = 32'h8765_4321;

  function automatic int unsigned main_draw(input int unsigned range);
    main_state = main_state ^ (main_state << 13);
    main_state = main_state ^ (main_state >> 17);
    main_state = main_state ^ (main_state << 5);
    return (range == 0) ? 0 : main_state % range;
  endfunction

  function automatic int unsigned drive_draw(input int unsigned range);
    drive_state = drive_state ^ (drive_state << 13);
    drive_state = drive_state ^ (drive_state >> 17);
    drive_state = drive_state ^ (drive_state << 5);
    return (range == 0) ? 0 : drive_state % range;
  endfunction

  // VERDICT
  int    errors     = 0;
  int    error_limit = 20;
  int    cycle      = 0;
  string test_name  = "";

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic report_error(input string text);
    errors++;
    $display("ERROR at %0.3f ns, clk cycle %0d: %s", $realtime, cycle, text);
    if (errors >= error_limit) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  task automatic fail_now(input string text);
    report_error(text);
    finish_run();
  endtask

  // CASE DATA
  string        case_name = "";
  logic [31:0]  meta      [0:7];
  logic [63:0]  leaf_word [0:MAX_LEAVES-1];
  logic [271:0] ray_mem   [0:MAX_RAYS-1];
  logic [511:0] beat_mem  [0:MAX_BEATS-1];
  logic [79:0]  cand_mem  [0:MAX_CANDS-1];

  int leaf_count = 0;
  int ray_count  = 0;
  int beat_count = 0;
  int cand_count = 0;

  // leaf tables, with one entry past the last leaf holding the totals
  int          leaf_first_ray  [0:MAX_LEAVES];
  int          leaf_first_beat [0:MAX_LEAVES];
  int          leaf_first_cand [0:MAX_LEAVES];
  int          leaf_rays       [0:MAX_LEAVES-1];
  int          leaf_shells     [0:MAX_LEAVES-1];
  logic [15:0] leaf_mask       [0:MAX_LEAVES-1];
  int          ray_leaf        [0:MAX_RAYS-1];
  int          cand_leaf       [0:MAX_CANDS-1];
  int          cand_ray        [0:MAX_CANDS-1];

  int expect_bad_rays   = 0;
  int expect_bad_shells = 0;
  int expect_oversize   = 0;
  int case_lanes        = 0;

  function automatic bit f32_nonfinite(input logic [31:0] value);
    return value[30:23] == 8'hFF;
  endfunction

  function automatic bit f32_nan(input logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 0;
  endfunction

  function automatic int popcount16(input logic [15:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++) begin
      count += value[i];
    end
    return count;
  endfunction

  // A ray is bad when a coordinate is not finite, a t bound is NaN, or its
  // direction rounds to zero, which for F19 means every direction exponent is 0.
  function automatic bit ray_is_bad(input logic [271:0] ray);
    bit bad;
    bad = 0;
    for (int c = 0; c < 6; c++) begin
      bad |= f32_nonfinite(ray[32*c +: 32]);
    end
    bad |= f32_nan(ray[223:192]);
    bad |= f32_nan(ray[255:224]);
    bad |= ray[126:119] == 0 && ray[158:151] == 0 && ray[190:183] == 0;
    return bad;
  endfunction

  function automatic bit shell_is_bad(input logic [511:0] beat0, input logic [511:0] beat1);
    bit bad;
    bad = 0;
    for (int c = 0; c < 9; c++) begin
      bad |= f32_nonfinite(beat0[32*c +: 32]);
      bad |= f32_nonfinite(beat1[32*c +: 32]);
    end
    return bad;
  endfunction

  task automatic load_case(input string name);
    string path;

    case_name = name;
    path = {"tests/cases/", name};
    for (int i = 0; i < 8; i++) begin
      meta[i] = '0;
    end
    $readmemh({path, ".meta.hex"}, meta);
    case_lanes = meta[0];
    leaf_count = meta[1];
    ray_count  = meta[2];
    beat_count = meta[3];
    cand_count = meta[4];
    if (case_lanes == 0 || leaf_count == 0 || ray_count == 0 || beat_count == 0) begin
      fail_now($sformatf("case %s: %s.meta.hex is missing or empty", name, path));
    end
    if (leaf_count > MAX_LEAVES || ray_count > MAX_RAYS || beat_count > MAX_BEATS || cand_count > MAX_CANDS) begin
      fail_now($sformatf("case %s is larger than the bench's storage", name));
    end

    $readmemh({path, ".leaves.hex"}, leaf_word);
    $readmemh({path, ".rays.hex"}, ray_mem);
    $readmemh({path, ".shells.hex"}, beat_mem);
    if (cand_count > 0) begin
      $readmemh({path, ".cands.hex"}, cand_mem);
    end
    index_case(name);
  endtask

  // Leaf tables, header checks, the ray of every candidate and the expected
  // counters, from leaf_word and the record arrays.
  task automatic index_case(input string name);
    int    ray_total;
    int    shell_total;
    int    cand_total;
    int    pointer;
    int    found;
    logic [15:0] ray_id;

    case_name = name;

    // leaf tables
    ray_total = 0;
    shell_total = 0;
    cand_total = 0;
    for (int k = 0; k < leaf_count; k++) begin
      leaf_mask[k] = leaf_word[k][15:0];
      leaf_rays[k] = leaf_word[k][23:16];
      leaf_shells[k] = leaf_word[k][31:24];
      leaf_first_ray[k] = ray_total;
      leaf_first_beat[k] = 2 * shell_total;
      leaf_first_cand[k] = cand_total;
      if (leaf_rays[k] < 1 || leaf_rays[k] > 8 || leaf_shells[k] < 1) begin
        fail_now($sformatf("case %s leaf %0d: %0d rays and %0d shells", name, k, leaf_rays[k], leaf_shells[k]));
      end
      for (int r = 0; r < leaf_rays[k]; r++) begin
        if (ray_total + r < MAX_RAYS) begin
          ray_leaf[ray_total + r] = k;
        end
      end
      for (int i = 0; i < leaf_word[k][47:32]; i++) begin
        if (cand_total + i < MAX_CANDS) begin
          cand_leaf[cand_total + i] = k;
        end
      end
      ray_total += leaf_rays[k];
      shell_total += leaf_shells[k];
      cand_total += leaf_word[k][47:32];
    end
    leaf_first_ray[leaf_count] = ray_total;
    leaf_first_beat[leaf_count] = 2 * shell_total;
    leaf_first_cand[leaf_count] = cand_total;
    if (ray_total != ray_count || 2 * shell_total != beat_count || cand_total != cand_count) begin
      fail_now($sformatf("case %s: leaves add up to %0d rays, %0d beats, %0d candidates against %0d, %0d, %0d in meta",
                         name, ray_total, 2 * shell_total, cand_total, ray_count, beat_count, cand_count));
    end

    // shell headers
    for (int k = 0; k < leaf_count; k++) begin
      for (int s = 0; s < leaf_shells[k]; s++) begin
        logic [511:0] beat0;
        beat0 = beat_mem[leaf_first_beat[k] + 2 * s];
        if (beat0[314] != (s == leaf_shells[k] - 1)) begin
          report_error($sformatf("case %s leaf %0d shell %0d: last-shell bit is %0d", name, k, s, beat0[314]));
        end
        if (s == 0 && beat0[317:315] != leaf_rays[k] - 1) begin
          report_error($sformatf("case %s leaf %0d: header ray count %0d against %0d in leaves.hex",
                                 name, k, beat0[317:315] + 1, leaf_rays[k]));
        end
      end
    end

    // Candidates name their ray by ID. The rays of a leaf are searched in
    // order from the last match, and from the leaf's first ray again when an
    // oversize leaf starts its next pass.
    for (int k = 0; k < leaf_count; k++) begin
      pointer = leaf_first_ray[k];
      for (int i = leaf_first_cand[k]; i < leaf_first_cand[k + 1]; i++) begin
        ray_id = cand_mem[i][41:26];
        found = -1;
        for (int r = pointer; r < leaf_first_ray[k + 1] && found < 0; r++) begin
          if (ray_mem[r][271:256] == ray_id) begin
            found = r;
          end
        end
        for (int r = leaf_first_ray[k]; r < pointer && found < 0; r++) begin
          if (ray_mem[r][271:256] == ray_id) begin
            found = r;
          end
        end
        if (found < 0) begin
          report_error($sformatf("case %s candidate %0d names ray %h, which is not in leaf %0d", name, i, ray_id, k));
          found = pointer;
        end
        cand_ray[i] = found;
        pointer = found;
      end
    end

    // expected counters
    expect_bad_rays = 0;
    expect_bad_shells = 0;
    expect_oversize = 0;
    for (int r = 0; r < ray_count; r++) begin
      expect_bad_rays += ray_is_bad(ray_mem[r]);
    end
    for (int s = 0; s < beat_count / 2; s++) begin
      expect_bad_shells += shell_is_bad(beat_mem[2 * s], beat_mem[2 * s + 1]);
    end
    for (int k = 0; k < leaf_count; k++) begin
      expect_oversize += leaf_shells[k] > popcount16(leaf_mask[k]);
    end

    $display("case %s: %0d lanes, %0d leaves, %0d rays, %0d shells, %0d candidates, seed %0d, flags %h",
             name, case_lanes, leaf_count, ray_count, beat_count / 2, cand_count, meta[5], meta[6]);
  endtask

  // STREAM SOURCES AND CANDIDATE SINK
  bit streams_on         = 0;
  bit shells_follow_rays = 0;   // release a leaf's beats when its first ray is offered
  int ray_next           = 0;   // rays accepted, so also the ray on offer
  int ray_limit          = 0;
  int ray_wait           = 0;
  int ray_gap_pct        = 0;
  int ray_gap_max        = 1;
  int beat_next          = 0;   // beats accepted
  int beat_limit         = 0;
  int shell_wait         = 0;
  int shell_gap_pct      = 0;
  int shell_gap_max      = 1;
  int cand_next          = 0;   // candidates received
  int ready_mode         = READY_HIGH;
  int drop_left          = 0;
  int drop_delay         = -1;
  int drop_length        = 0;
  int long_drops         = 0;
  int cycle_limit        = 100000;
  int last_progress      = 0;
  bit hold_ready         = 0;   // cand_ready held low for a frozen read
  bit beat_at_once       = 0;   // the next beat was offered right after the last shell transfer
  bit work_done          = 0;
  bit reset_seen         = 0;

  int ray_accept_cycle [0:MAX_RAYS-1];
  int ray_first_cycle  [0:MAX_RAYS-1];    // first candidate naming the ray
  int leaf_first_cycle [0:MAX_LEAVES-1];  // first candidate of any ray of the leaf
  int leaf_first_from  [0:MAX_LEAVES-1];  // the ray that candidate names
  int seen_ray         = 0;
  int history_rays     [0:HISTORY-1];
  int history_shells   [0:HISTORY-1];
  int history_cands    [0:HISTORY-1];
  int case_start_cycle = 0;

  task automatic offer_ray();
    if (ray_wait > 0) begin
      ray_wait--;
      ray_valid <= 1'b0;
    end else if (streams_on && ray_next < ray_count && ray_next < ray_limit) begin
      ray_valid <= 1'b1;
      ray_data <= ray_mem[ray_next];
      if (shells_follow_rays && ray_next == leaf_first_ray[ray_leaf[ray_next]]) begin
        if (beat_limit < leaf_first_beat[ray_leaf[ray_next] + 1]) begin
          beat_limit = leaf_first_beat[ray_leaf[ray_next] + 1];
        end
      end
    end else begin
      ray_valid <= 1'b0;
    end
  endtask

  task automatic offer_beat();
    if (shell_wait > 0) begin
      shell_wait--;
      shell_valid <= 1'b0;
    end else if (streams_on && beat_next < beat_count && beat_next < beat_limit) begin
      shell_valid <= 1'b1;
      shell_data <= beat_mem[beat_next];
    end else begin
      shell_valid <= 1'b0;
    end
  endtask

  function automatic string cand_text(input logic [79:0] record);
    return $sformatf("shell %h ray %h entry %h exit %h", record[25:0], record[41:26], record[60:42], record[79:61]);
  endfunction

  // Timing marks follow the ray ID that a candidate carries, searched
  // forward over the accepted rays, so that they stay right even when the
  // candidate list itself does not match.
  task automatic mark_candidate(input logic [79:0] got);
    for (int r = seen_ray; r < ray_next; r++) begin
      if (ray_mem[r][271:256] == got[41:26]) begin
        seen_ray = r;
        if (ray_first_cycle[r] < 0) begin
          ray_first_cycle[r] = cycle;
        end
        if (leaf_first_cycle[ray_leaf[r]] < 0) begin
          leaf_first_cycle[ray_leaf[r]] = cycle;
          leaf_first_from[ray_leaf[r]] = r;
        end
        break;
      end
    end
  endtask

  task automatic check_candidate(input logic [79:0] got);
    mark_candidate(got);
    if (cand_next >= cand_count) begin
      report_error($sformatf("case %s: extra candidate %0d (%0d expected): %s", case_name, cand_next, cand_count,
                             cand_text(got)));
    end else begin
      if (got !== cand_mem[cand_next]) begin
        report_error($sformatf("case %s candidate %0d (leaf %0d, ray %0d): expected %s, got %s", case_name, cand_next,
                               cand_leaf[cand_next], cand_ray[cand_next], cand_text(cand_mem[cand_next]),
                               cand_text(got)));
      end
    end
    cand_next++;
  endtask

  // Long drops start at random, a few cycles after a leaf's first ray is
  // accepted (near the swap of its pass), and in the middle of shell loading.
  function automatic bit next_ready();
    bit ready;
    ready = 1'b1;
    if (ready_mode == READY_SHORT) begin
      if (drop_left > 0) begin
        drop_left--;
        ready = 1'b0;
      end else if (drive_draw(100) < 8) begin
        drop_left = drive_draw(3);
        ready = 1'b0;
      end
    end else if (ready_mode == READY_LONG) begin
      if (drop_left > 0) begin
        drop_left--;
        ready = 1'b0;
      end else if (drop_delay == 0) begin
        drop_delay = -1;
        drop_left = drop_length - 1;
        long_drops++;
        ready = 1'b0;
      end else if (drop_delay > 0) begin
        drop_delay--;
      end else if (drive_draw(1000) < 3) begin
        drop_left = 19 + drive_draw(81);
        long_drops++;
        ready = 1'b0;
      end else if (drive_draw(100) < 4) begin
        ready = 1'b0;
      end
    end
    return ready;
  endfunction

  task automatic schedule_drop(input int delay);
    if (ready_mode == READY_LONG && drop_left == 0 && drop_delay < 0) begin
      drop_delay = delay;
      drop_length = 20 + drive_draw(81);
    end
  endtask

  always @(posedge clk) begin
    bit ray_fire;
    bit shell_fire;
    bit cand_fire;

    cycle = cycle + 1;
    ray_fire = ray_valid && ray_ready;
    shell_fire = shell_valid && shell_ready;
    cand_fire = cand_valid && cand_ready;

    // reset behaviour of the ports
    if (reset_seen && (ray_ready || shell_ready || cand_valid)) begin
      report_error($sformatf("in reset: ray_ready %0d shell_ready %0d cand_valid %0d", ray_ready, shell_ready,
                             cand_valid));
    end
    if (!rst_n && (ray_fire || shell_fire || cand_fire)) begin
      report_error("a transfer was accepted while rst_n is low");
    end
    reset_seen = !rst_n;

    if (rst_n) begin
      if (ray_fire) begin
        if (beat_next <= leaf_first_beat[ray_leaf[ray_next]]) begin
          report_error($sformatf("case %s: ray %0d was accepted before the first shell of its leaf %0d", case_name,
                                 ray_next, ray_leaf[ray_next]));
        end
        ray_accept_cycle[ray_next] = cycle;
        ray_next++;
        last_progress = cycle;
        if (ray_next - 1 == leaf_first_ray[ray_leaf[ray_next - 1]]) begin
          if (ray_leaf[ray_next - 1] % 2 == 1) begin
            schedule_drop(drive_draw(12));
          end else if (drive_draw(2) == 0) begin
            schedule_drop(drive_draw(50));
          end
        end
        ray_wait = (drive_draw(100) < ray_gap_pct) ? 1 + drive_draw(ray_gap_max) : 0;
      end
      if (shell_fire) begin
        beat_next++;
        last_progress = cycle;
        if (beat_next < beat_count && beat_next % 8 == 3 && drive_draw(4) == 0) begin
          schedule_drop(0);
        end
        shell_wait = (drive_draw(100) < shell_gap_pct) ? 1 + drive_draw(shell_gap_max) : 0;
        beat_at_once = shell_wait == 0 && beat_next < beat_count && beat_next < beat_limit;
      end
      if (cand_fire) begin
        check_candidate(cand_data);
        last_progress = cycle;
      end

      if (!ray_valid || ray_fire) begin
        offer_ray();
      end
      if (!shell_valid || shell_fire) begin
        offer_beat();
      end
      if (streams_on) begin
        cand_ready <= hold_ready ? 1'b0 : next_ready();
      end
    end

    history_rays[cycle % HISTORY] = ray_next;
    history_shells[cycle % HISTORY] = beat_next / 2;
    history_cands[cycle % HISTORY] = cand_next;

    // watchdogs
    work_done = ray_next >= ray_count && beat_next >= beat_count && cand_next >= cand_count;
    if (streams_on && !work_done && cycle - last_progress > IDLE_LIMIT) begin
      fail_now($sformatf("case %s: no transfer for %0d cycles; rays %0d/%0d, beats %0d/%0d, candidates %0d/%0d",
                         case_name, IDLE_LIMIT, ray_next, ray_count, beat_next, beat_count, cand_next, cand_count));
    end
    if (cycle > cycle_limit) begin
      fail_now($sformatf("watchdog: test %s still running after %0d clk cycles; rays %0d/%0d, beats %0d/%0d, %s %0d/%0d",
                         test_name, cycle_limit, ray_next, ray_count, beat_next, beat_count, "candidates", cand_next,
                         cand_count));
    end
  end

  task automatic restart_streams();
    streams_on = 0;
    ray_next = 0;
    ray_wait = 0;
    beat_next = 0;
    shell_wait = 0;
    cand_next = 0;
    drop_left = 0;
    drop_delay = -1;
    last_progress = cycle;
    case_start_cycle = cycle;
    seen_ray = 0;
    for (int r = 0; r < MAX_RAYS; r++) begin
      ray_first_cycle[r] = -1;
    end
    for (int k = 0; k < MAX_LEAVES; k++) begin
      leaf_first_cycle[k] = -1;
      leaf_first_from[k] = -1;
    end
    for (int i = 0; i < HISTORY; i++) begin
      history_rays[i] = 0;
      history_shells[i] = 0;
      history_cands[i] = 0;
    end
  endtask

  task automatic start_streams(input int rays_allowed, input int beats_allowed);
    ray_limit = rays_allowed;
    beat_limit = beats_allowed;
    last_progress = cycle;
    streams_on = 1;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_beats(input int beats);
    while (beat_next < beats) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_rays(input int rays);
    while (ray_next < rays) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_done();
    while (!(ray_next >= ray_count && beat_next >= beat_count && cand_next >= cand_count)) begin
      @(posedge clk);
    end
    wait_clk(DRAIN_CYCLES);
  endtask

  // APB REQUESTER
  bit          apb_abort       = 0;
  logic [31:0] lane_bits       = '0;
  int          lanes           = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr, output bit done, output int waits);
    apb_paddr <= address;
    apb_pwrite <= write;
    apb_pwdata <= wdata;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    rdata = '0;
    slverr = 1'b0;
    done = 0;
    waits = 0;
    @(posedge pclk);
    if (!apb_abort) begin
      apb_penable <= 1'b1;
      forever begin
        @(posedge pclk);
        if (apb_abort) begin
          break;
        end
        if (apb_pready) begin
          rdata = apb_prdata;
          slverr = apb_pslverr;
          done = 1;
          break;
        end
        waits++;
        if (waits > APB_WAIT_LIMIT) begin
          report_error($sformatf("APB %s of %h: apb_pready still low after %0d pclk cycles",
                                 write ? "write" : "read", address, APB_WAIT_LIMIT));
          break;
        end
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, output logic slverr);
    bit done;
    int waits;
    apb_access(0, address, '0, value, slverr, done, waits);
    if (!done) begin
      slverr = 1'b1;
    end
    if (done && slverr && value != 0) begin
      report_error($sformatf("APB read of %h: apb_pslverr with read data %h, not 0", address, value));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, output logic slverr);
    logic [31:0] unused;
    bit done;
    int waits;
    apb_access(1, address, value, unused, slverr, done, waits);
    if (!done) begin
      slverr = 1'b1;
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    logic        slverr;
    apb_read(address, value, slverr);
    if (slverr) begin
      report_error($sformatf("%s: read of %h got apb_pslverr", what, address));
    end else if (value !== expected) begin
      report_error($sformatf("%s: read of %h gave %h, expected %h", what, address, value, expected));
    end
  endtask

  task automatic expect_read_error(input logic [11:0] address, input string what);
    logic [31:0] value;
    logic        slverr;
    apb_read(address, value, slverr);
    if (!slverr) begin
      report_error($sformatf("%s: read of %h gave %h without apb_pslverr", what, address, value));
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input bit refused,
                              input string what);
    logic slverr;
    apb_write(address, value, slverr);
    if (slverr != refused) begin
      report_error($sformatf("%s: write of %h to %h gave apb_pslverr %0d, expected %0d", what, value, address,
                             slverr, refused));
    end
  endtask

  // An access that needs the compute domain while it is in reset completes
  // without the handshake, so faster than any handshake could.
  task automatic refuse_at_once(input bit write, input logic [11:0] address, input string what);
    logic [31:0] value;
    logic        slverr;
    bit          done;
    int          waits;
    apb_access(write, address, 32'h1, value, slverr, done, waits);
    if (!done || !slverr || value != 0 || waits > 1) begin
      report_error($sformatf("%s: completed %0d after %0d wait states, apb_pslverr %0d, data %h; %s", what, done,
                             waits, slverr, value, "expected an error at once"));
    end
  endtask

  function automatic int live_count(input logic [11:0] address);
    case (address)
      ADDR_RAYS:   return ray_next;
      ADDR_SHELLS: return beat_next / 2;
      default:     return cand_next;
    endcase
  endfunction

  function automatic int past_count(input logic [11:0] address, input int at_cycle);
    if (at_cycle <= case_start_cycle || cycle - at_cycle >= HISTORY) begin
      return 0;
    end
    case (address)
      ADDR_RAYS:   return history_rays[at_cycle % HISTORY];
      ADDR_SHELLS: return history_shells[at_cycle % HISTORY];
      default:     return history_cands[at_cycle % HISTORY];
    endcase
  endfunction

  // A counter read in mid-traffic must return a count that the port held at
  // some clk edge between the start and the completion of the access.
  task automatic check_live_counter(input logic [11:0] address, input string name, output bit refused);
    logic [31:0] value;
    int          start_cycle;
    int          low;
    int          high;
    start_cycle = cycle;
    apb_read(address, value, refused);
    if (!refused) begin
      low = past_count(address, start_cycle - COUNTER_LAG);
      high = live_count(address);
      if (int'(value) < low || int'(value) > high) begin
        report_error($sformatf("case %s: %s read %0d in mid-traffic, the port counted %0d to %0d during the access",
                               case_name, name, value, low, high));
      end
    end
  endtask

  task automatic read_id();
    logic [31:0] value;
    logic        slverr;
    apb_read(ADDR_ID, value, slverr);
    if (slverr) begin
      fail_now("ID read got apb_pslverr");
    end
    lanes = value[7:0];
    if (value[31:8] != 24'h5254_01) begin
      report_error($sformatf("ID reads %h, expected 525401%h", value, value[7:0]));
    end
    if (lanes != case_lanes) begin
      fail_now($sformatf("ID gives %0d lanes, case %s was made for %0d", lanes, case_name, case_lanes));
    end
    lane_bits = (lanes >= 32) ? '1 : (32'h1 << lanes) - 1;
    $display("FIGURE lanes %0d", lanes);
  endtask

  task automatic wait_compute_ready();
    logic [31:0] value;
    logic        slverr;
    for (int i = 0; i < 40; i++) begin
      apb_read(ADDR_STATUS, value, slverr);
      if (!slverr && value[0] == 1'b0) begin
        return;
      end
    end
    report_error("STATUS bit 0 stays 1 after rst_n was released");
  endtask

  // The design's assertions hold from its first reset on. Before the reset
  // reaches the lanes (a clk edge after rst_n falls), a start from random
  // register values breaks their invariants, so they are off until the first
  // reset has been applied for its full length.
  initial $assertoff;

  task automatic power_on();
    restart_streams();
    #0.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #20.3;
    between_clk_edges();
    $asserton;
    rst_n = 1'b1;
    #3.1;
    presetn = 1'b1;
    repeat (3) @(posedge pclk);
  endtask

  task automatic check_counters(input bit stalls_known);
    logic [31:0] value;
    logic        slverr;
    expect_read(ADDR_RAYS, ray_count, {"RAYS after case ", case_name});
    expect_read(ADDR_SHELLS, beat_count / 2, {"SHELLS after case ", case_name});
    expect_read(ADDR_CANDS, cand_count, {"CANDS after case ", case_name});
    expect_read(ADDR_OVERSIZE, expect_oversize, {"OVERSIZE after case ", case_name});
    expect_read(ADDR_BAD_RAYS, expect_bad_rays, {"BAD_RAYS after case ", case_name});
    expect_read(ADDR_BAD_SHELLS, expect_bad_shells, {"BAD_SHELLS after case ", case_name});
    apb_read(ADDR_STALLS, value, slverr);
    if (slverr) begin
      report_error("STALLS read got apb_pslverr");
    end
    $display("case %s: STALLS %0d, %0d long cand_ready drops", case_name, value, long_drops);
    // With at most five hits a ray and cand_ready high the issue never backs up.
    if (stalls_known && value != 0) begin
      report_error($sformatf("case %s: STALLS is %0d with cand_ready high and at most five hits a ray", case_name,
                             value));
    end
    if (ready_mode == READY_LONG && long_drops > 0 && value == 0) begin
      report_error($sformatf("case %s: STALLS is 0 after %0d long cand_ready drops", case_name, long_drops));
    end
  endtask

  // cand_ready is held low until no port has moved for FREEZE_CYCLES, so the
  // block is stalled and each counter must equal its port's count exactly. A
  // freeze that stopped the shell port right after a beat 1 transfer in
  // mid-pass, with the next beat on offer, began with that transfer, since
  // only the stall holds shell_ready low there. That beat 1 is then held on
  // the load bus for the whole stall.
  task automatic frozen_counters(output bit after_beat_one);
    int leaf;
    int shell;

    hold_ready = 1;
    while (cycle - last_progress < FREEZE_CYCLES) begin
      @(posedge clk);
    end

    leaf = 0;
    while (leaf + 1 < leaf_count && leaf_first_beat[leaf + 1] <= beat_next) begin
      leaf++;
    end
    shell = (beat_next - leaf_first_beat[leaf]) / 2;
    after_beat_one = beat_next % 2 == 0 && beat_next < beat_count && beat_at_once && shell_valid &&
                     shell % popcount16(leaf_mask[leaf]) != 0;

    expect_read(ADDR_SHELLS, beat_next / 2, $sformatf("SHELLS frozen after beat %0d", beat_next));
    expect_read(ADDR_RAYS, ray_next, $sformatf("RAYS frozen after ray %0d", ray_next));
    expect_read(ADDR_CANDS, cand_next, $sformatf("CANDS frozen after candidate %0d", cand_next));
    $display("case %s: frozen at %0d rays, %0d beats, %0d candidates, right after a beat 1: %0d", case_name, ray_next,
             beat_next, cand_next, after_beat_one);
    hold_ready = 0;
  endtask

  // Mask writes are timed against the shell stream, so a leaf's beats are
  // released only once the mask that the leaf must latch is in force.
  task automatic write_mask(input logic [31:0] value, input logic [31:0] extra, input string what);
    expect_write(ADDR_LANE_MASK, value | extra, 0, what);
    expect_read(ADDR_LANE_MASK, value & lane_bits, what);
  endtask

  task automatic pulse_presetn(input int low_cycles);
    @(posedge pclk);
    #1.3;
    presetn = 1'b0;
    apb_abort = 1;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    repeat (low_cycles) @(posedge pclk);
    #2.1;
    presetn = 1'b1;
    apb_abort = 0;
  endtask

  // RUNS
  // Seeds other than 1 send the basic leaves with their shells shuffled, so
  // that the two runs test most shells in two different lanes.
  task automatic run_basic();
    // Minimum-cap root whose v axis is not the one at u = 0
    load_case("axis");
    power_on();
    read_id();
    wait_compute_ready();
    ready_mode = READY_HIGH;
    start_streams(ray_count, beat_count);
    wait_done();
    check_counters(1);

    load_case("basic");
    if (case_lanes != lanes) begin
      fail_now("case basic was made for another lane count");
    end
    power_on();
    wait_compute_ready();
    if (seed != 1) begin
      keep_source();
      clear_build();
      for (int k = 0; k < source_leaves; k++) begin
        add_shuffled_leaf(k);
      end
      index_case("basic, shells shuffled");
    end

    // register map
    expect_read(12'h003, {24'h5254_01, lanes[7:0]}, "ID with address bits 1:0 set");
    expect_read(ADDR_STATUS, 32'h0, "STATUS out of reset");
    expect_read(ADDR_LANE_MASK, lane_bits, "LANE_MASK out of reset");
    expect_read_error(12'h00C, "unmapped address");
    expect_read_error(12'h02C, "unmapped address");
    expect_read_error(12'hFFC, "unmapped address");
    expect_write(ADDR_ID, 32'h0, 1, "write to ID");
    expect_write(ADDR_RAYS, 32'h0, 1, "write to RAYS");
    expect_write(ADDR_STATUS, 32'h1, 1, "write to STATUS");
    expect_read(ADDR_RAYS, 0, "RAYS out of reset");
    expect_read(ADDR_CANDS, 0, "CANDS out of reset");

    ray_gap_pct = 25;
    ray_gap_max = 4;
    shell_gap_pct = 25;
    shell_gap_max = 4;
    ready_mode = READY_SHORT;
    start_streams(ray_count, beat_count);

    // counters in mid-traffic
    while (!work_done) begin
      bit refused;
      repeat (10 + main_draw(40)) @(posedge pclk);
      check_live_counter(ADDR_RAYS, "RAYS", refused);
      if (refused) report_error("RAYS read in mid-traffic got apb_pslverr");
      check_live_counter(ADDR_SHELLS, "SHELLS", refused);
      if (refused) report_error("SHELLS read in mid-traffic got apb_pslverr");
      check_live_counter(ADDR_CANDS, "CANDS", refused);
      if (refused) report_error("CANDS read in mid-traffic got apb_pslverr");
    end
    wait_done();
    check_counters(0);
  endtask

  // Throughput is counted over whole leaves. The measured leaves are leaf 2
  // to leaf L-3, and their time is the number of clk cycles from the transfer
  // of leaf 2's first candidate to the transfer of leaf L-2's first candidate.
  // Each leaf's first candidate is its first ray's, which the case guarantees.
  task automatic run_workload();
    int   first;
    int   stop;
    int   cycles;
    int   tests;
    int   rays;
    real  rate;

    load_case("workload");
    power_on();
    read_id();
    wait_compute_ready();
    if (!meta[6][0] || leaf_count < 5) begin
      fail_now("case workload is not throughput-eligible (meta flag bit 0) or has fewer than 5 leaves");
    end

    ready_mode = READY_HIGH;
    start_streams(ray_count, beat_count);
    wait_done();

    first = 2;
    stop = leaf_count - 2;
    tests = 0;
    rays = 0;
    for (int k = first; k < stop; k++) begin
      tests += leaf_rays[k] * leaf_shells[k];
      rays += leaf_rays[k];
    end
    for (int k = first; k <= stop; k++) begin
      if (leaf_first_from[k] != leaf_first_ray[k]) begin
        report_error($sformatf("workload leaf %0d: its first candidate is not its first ray's", k));
      end
    end
    cycles = leaf_first_cycle[stop] - leaf_first_cycle[first];
    if (leaf_first_cycle[first] < 0 || cycles <= 0) begin
      fail_now("workload: the measured leaves have no start marks");
    end
    rate = 1000.0 * tests / cycles;
    $display("workload: %0d tests of leaves %0d to %0d in %0d cycles", tests, first, stop - 1, cycles);
    $display("FIGURE tests_per_kcycle %.1f", rate);
    if (cycles > 5 * rays) begin
      report_error($sformatf("workload: %0d cycles for %0d rays of %0d-shell leaves, more than five a ray", cycles,
                             rays, lanes));
    end
    check_counters(1);
  endtask

  // Worst count of clk cycles from a ray's acceptance to its first
  // candidate, over the rays that expect one.
  task automatic first_candidate_latency(input string what, output int worst, output int worst_ray);
    bit expect_first [0:MAX_RAYS-1];
    int latency;

    for (int r = 0; r < ray_count; r++) begin
      expect_first[r] = 0;
    end
    for (int i = 0; i < cand_count; i++) begin
      expect_first[cand_ray[i]] = 1;
    end
    worst = 0;
    worst_ray = 0;
    for (int r = 0; r < ray_count; r++) begin
      if (expect_first[r] && ray_first_cycle[r] < 0) begin
        report_error($sformatf("%s: ray %0d got no candidate", what, r));
      end else if (expect_first[r]) begin
        latency = ray_first_cycle[r] - ray_accept_cycle[r];
        if (latency > worst) begin
          worst = latency;
          worst_ray = r;
        end
      end
    end
    $display("%s: worst ray %0d of leaf %0d, accepted in cycle %0d, first candidate after %0d cycles", what,
             worst_ray, ray_leaf[worst_ray], ray_accept_cycle[worst_ray], worst);
    if (worst > LATENCY_LIMIT) begin
      report_error($sformatf("%s: ray %0d waited %0d cycles for its first candidate, limit %0d", what, worst_ray,
                             worst, LATENCY_LIMIT));
    end
  endtask

  task automatic run_latency();
    int worst;
    int worst_ray;

    load_case("latency");
    power_on();
    read_id();
    wait_compute_ready();

    ready_mode = READY_HIGH;
    shells_follow_rays = 1;
    start_streams(ray_count, 0);
    wait_done();

    first_candidate_latency("latency", worst, worst_ray);
    $display("FIGURE first_candidate_cycles %0d", worst);
    check_counters(meta[6][0]);
  endtask

  // One-shell, one-ray leaves back to back hold a leaf slot of the shell-ID
  // table for only one ray, so the slots are taken and released as fast as
  // the hub allows. Every ray hits its own shell, and no two leaves share a
  // shell ID, so a slot rewritten before its leaf's candidate has left gives
  // that candidate another leaf's shell ID.
  task automatic run_short();
    int worst;
    int worst_ray;
    int open_leaves;
    int most_open;

    load_case("short");
    power_on();
    read_id();
    wait_compute_ready();
    for (int k = 0; k < leaf_count; k++) begin
      if (leaf_rays[k] != 1 || leaf_shells[k] != 1 || leaf_word[k][47:32] != 1 || leaf_mask[k] != lane_bits[15:0]) begin
        fail_now($sformatf("case short leaf %0d is not one shell, one ray and one candidate under the full mask", k));
      end
      for (int j = 0; j < k; j++) begin
        if (beat_mem[2 * j][313:288] == beat_mem[2 * k][313:288]) begin
          fail_now($sformatf("case short: leaves %0d and %0d share shell ID %h", j, k, beat_mem[2 * k][313:288]));
        end
      end
    end

    ready_mode = READY_HIGH;
    shells_follow_rays = 1;
    start_streams(ray_count, 0);
    most_open = 0;
    while (!work_done) begin
      @(posedge clk);
      open_leaves = (beat_next + 1) / 2 - cand_next;
      if (open_leaves > most_open) begin
        most_open = open_leaves;
      end
    end
    wait_done();

    $display("short: up to %0d leaves between the first beat of their shell and their candidate", most_open);
    if (most_open < LEAF_SLOTS) begin
      report_error($sformatf("short: at most %0d leaves were open at once, so the %0d slots of the shell-ID table %s",
                             most_open, LEAF_SLOTS, "were never all taken"));
    end
    first_candidate_latency("short", worst, worst_ray);
    check_counters(1);

    // Deep-shell leaves with their shells turned through every lane
    load_case("lanes");
    if (case_lanes != lanes) begin
      fail_now("case lanes was made for another lane count");
    end
    power_on();
    wait_compute_ready();
    shells_follow_rays = 0;
    start_streams(ray_count, beat_count);
    wait_done();
    check_counters(0);
  endtask

  task automatic run_oversize();
    logic [15:0] current;

    load_case("oversize");
    power_on();
    read_id();
    wait_compute_ready();

    ray_gap_pct = 20;
    ray_gap_max = 3;
    ready_mode = READY_SHORT;
    current = lane_bits[15:0];
    start_streams(ray_count, 0);
    for (int k = 0; k < leaf_count; k++) begin
      if (leaf_mask[k] != current) begin
        wait_beats(leaf_first_beat[k]);
        wait_clk(main_draw(8));
        write_mask(leaf_mask[k], '0, $sformatf("mask for oversize leaf %0d", k));
        current = leaf_mask[k];
      end

      // The next leaf's mask is written between the first and second pass
      // of an oversize leaf, whose later passes keep the mask it latched.
      if (leaf_shells[k] > popcount16(leaf_mask[k]) && k + 1 < leaf_count && leaf_mask[k + 1] != current) begin
        beat_limit = leaf_first_beat[k] + 2 * popcount16(leaf_mask[k]);
        wait_beats(beat_limit);
        wait_clk(main_draw(8));
        write_mask(leaf_mask[k + 1], '0, $sformatf("mask for leaf %0d during oversize leaf %0d", k + 1, k));
        current = leaf_mask[k + 1];
      end
      beat_limit = leaf_first_beat[k + 1];
    end
    wait_done();
    check_counters(0);
  endtask

  task automatic run_stalls();
    int freezes;
    int beat_one_freezes;
    int frozen_beat;
    bit after_beat_one;

    load_case("stalls");
    power_on();
    read_id();
    wait_compute_ready();

    ready_mode = READY_LONG;
    start_streams(ray_count, beat_count);

    // Frozen counters. Each freeze waits for the shell port to move on, so
    // that it starts a new stall.
    freezes = 0;
    beat_one_freezes = 0;
    frozen_beat = -2;
    while ((beat_one_freezes == 0 || freezes < 3) && freezes < FREEZE_LIMIT && beat_next + 8 < beat_count) begin
      while (beat_next < frozen_beat + 2) begin
        @(posedge clk);
      end
      wait_clk(main_draw(40));
      frozen_counters(after_beat_one);
      frozen_beat = beat_next;
      freezes++;
      beat_one_freezes += after_beat_one;
    end
    if (beat_one_freezes == 0) begin
      report_error($sformatf("stalls: none of %0d freezes began right after a beat 1 transfer", freezes));
    end
    $display("stalls: %0d of %0d freezes began right after a beat 1 transfer", beat_one_freezes, freezes);

    wait_done();
    check_counters(0);

    // Side faces with q exactly zero, and rays that pass close to side edges.
    // A stall freezes the solver in one of the five face phases of a ray,
    // and which one depends on the spacing of the rays ahead of it. The case
    // is sent three times with other gaps in both streams, so that leaf
    // starts and late rays shift the stalls across the face phases.
    for (int sweep = 0; sweep < 3; sweep++) begin
      load_case("sides");
      if (case_lanes != lanes) begin
        fail_now("case sides was made for another lane count");
      end
      power_on();
      wait_compute_ready();
      ray_gap_pct = 20 * sweep + 10;
      ray_gap_max = 3 * sweep + 3;
      shell_gap_pct = 25;
      shell_gap_max = 4;
      ready_mode = (sweep == 1) ? READY_LONG : READY_SHORT;
      start_streams(ray_count, beat_count);
      wait_done();
      check_counters(0);
    end

    // Bad rays and bad shells next to good rays that hit lane 0's shell. A
    // stall starts in the cycle after a sort record is written, which in an
    // even stream of rays is a ray's broadcast cycle. Gaps in the shell
    // stream hold back the first ray of a leaf, so that stalls also start in
    // the cycle after a broadcast, and the case is sent three times with
    // other gaps.
    for (int sweep = 0; sweep < 3; sweep++) begin
      load_case("alternating");
      if (case_lanes != lanes) begin
        fail_now("case alternating was made for another lane count");
      end
      power_on();
      wait_compute_ready();
      ray_gap_pct = 0;
      shell_gap_pct = (sweep == 1) ? 30 : 50;
      shell_gap_max = (sweep == 1) ? 8 : 4;
      ready_mode = (sweep == 2) ? READY_SHORT : READY_HIGH;
      start_streams(ray_count, beat_count);
      wait_done();
      check_counters(0);
    end
  endtask

  // Each leaf's mask is written after the previous leaf's first shell has
  // been accepted and before the leaf's own first beat is offered.
  task automatic run_mask();
    int          zero_leaf;
    logic [31:0] extra;
    logic [31:0] current;

    load_case("mask");
    power_on();
    read_id();
    wait_compute_ready();

    ray_gap_pct = 20;
    ray_gap_max = 3;
    shell_gap_pct = 10;
    shell_gap_max = 2;
    ready_mode = READY_SHORT;
    zero_leaf = main_draw(leaf_count);
    current = lane_bits;
    start_streams(ray_count, 0);
    for (int k = 0; k < leaf_count; k++) begin
      if (k > 0) begin
        wait_beats(leaf_first_beat[k - 1] + 2);
        wait_clk(main_draw(16));
      end
      extra = (lanes < 32 && main_draw(3) == 0) ? ~lane_bits & (main_draw(32'hFFFF_FFFF) | (32'h1 << lanes)) : '0;
      write_mask(leaf_mask[k], extra, $sformatf("mask for leaf %0d", k));
      current = leaf_mask[k];
      if (k > 0) begin
        beat_limit = leaf_first_beat[k];
      end
      if (k == zero_leaf) begin
        expect_write(ADDR_LANE_MASK, 32'h0, 1, "zero mask");
        if (lanes < 32) begin
          expect_write(ADDR_LANE_MASK, ~lane_bits, 1, "mask with no lane below NUM_LANES");
        end
        expect_read(ADDR_LANE_MASK, current, "mask after refused writes");
      end
      if (main_draw(2) == 0) begin
        wait_clk(main_draw(10));
        expect_read(ADDR_LANE_MASK, current, "mask read back");
      end

      // The rest of this leaf often waits for the next leaf's mask write, so
      // that the write completes while the leaf is still loading.
      if (k + 1 < leaf_count && leaf_shells[k] > 1 && main_draw(3) != 0) begin
        beat_limit = leaf_first_beat[k] + 2 + 2 * main_draw(leaf_shells[k] - 1);
      end else begin
        beat_limit = leaf_first_beat[k + 1];
      end
    end
    beat_limit = beat_count;
    wait_done();
    expect_read(ADDR_LANE_MASK, current, "mask at the end");
    check_counters(0);
  endtask

  task automatic run_reset_compute();
    logic [31:0] value;
    logic        slverr;
    bit          done;
    int          waits;
    int          cut_ray;
    int          cands_before;
    int          tries;
    bit          refused;
    int          late;
    int          start_cycle;
    bit          in_flight;

    load_case("reset_a");
    power_on();
    read_id();
    wait_compute_ready();
    if (leaf_count < 4) begin
      fail_now("case reset_a needs at least 4 leaves");
    end

    ray_gap_pct = 15;
    ray_gap_max = 3;
    shell_gap_pct = 15;
    shell_gap_max = 3;
    ready_mode = READY_SHORT;

    // Leaf 3 is held back, so the mask written during leaf 2 never applies.
    start_streams(ray_count, leaf_first_beat[3]);
    wait_beats(leaf_first_beat[2] + 2);
    write_mask(lane_bits & 32'h0000_5A5A, '0, "mask that the compute reset must clear");

    cut_ray = leaf_first_ray[2] + 2 + main_draw(leaf_rays[2] - 3);
    wait_rays(cut_ray);
    wait_clk(main_draw(5));

    // Counter read in flight across the compute reset. Seed 1 drops rst_n
    // within a clk cycle or two of the setup phase, before the request can
    // pass the compute domain's synchronizer, so the read must fail. Other
    // seeds drop it up to two pclk cycles later, when the snapshot may
    // already be on its way back and either outcome is allowed.
    late = (seed - 1) % 3;
    done = 0;
    in_flight = 1;
    start_cycle = cycle;
    @(posedge pclk);
    fork
      apb_access(0, ADDR_RAYS, '0, value, slverr, done, waits);
      begin
        @(posedge pclk);
        repeat (late) @(posedge pclk);
        between_clk_edges();
        in_flight = !done;
        rst_n = 1'b0;
        streams_on = 0;
        ray_valid = 1'b0;
        shell_valid = 1'b0;
        cand_ready = 1'b0;
      end
    join
    $display("RAYS read across rst_n, %0d pclk cycles after the setup phase: in flight %0d, completed %0d %s %0d",
             late, in_flight, done, "after wait states", waits);
    $display("RAYS read across rst_n: apb_pslverr %0d, data %0d", slverr, value);
    if (!done) begin
      report_error("RAYS read in flight across rst_n did not complete");
    end else if (slverr && value != 0) begin
      report_error($sformatf("RAYS read across rst_n: apb_pslverr with data %h", value));
    end else if (slverr && !in_flight) begin
      report_error("RAYS read that completed before rst_n fell got apb_pslverr");
    end else if (!slverr && in_flight && late == 0) begin
      report_error($sformatf("RAYS read in flight across rst_n gave %0d without apb_pslverr", value));
    end else if (!slverr && (int'(value) < past_count(ADDR_RAYS, start_cycle - COUNTER_LAG) ||
                             int'(value) > ray_next)) begin
      report_error($sformatf("RAYS read across rst_n gave %0d, the port counted %0d to %0d", value,
                             past_count(ADDR_RAYS, start_cycle - COUNTER_LAG), ray_next));
    end
    cands_before = cand_next;
    $display("reset_a cut by rst_n after %0d rays, %0d beats and %0d of %0d candidates", ray_next, beat_next,
             cand_next, cand_count);
    if (cand_next >= cand_count) begin
      report_error("rst_n came after the last candidate of reset_a");
    end

    // accesses while the compute domain is in reset
    repeat (4) @(posedge pclk);
    expect_read(ADDR_STATUS, 32'h1, "STATUS in compute reset");
    refuse_at_once(0, ADDR_CANDS, "CANDS read in compute reset");
    refuse_at_once(0, ADDR_LANE_MASK, "LANE_MASK read in compute reset");
    refuse_at_once(1, ADDR_LANE_MASK, "LANE_MASK write in compute reset");
    expect_read(ADDR_ID, {24'h5254_01, lanes[7:0]}, "ID in compute reset");

    // reset_b from the first clk cycle after the release
    load_case("reset_b");
    if (case_lanes != lanes) begin
      fail_now("case reset_b was made for another lane count");
    end
    restart_streams();
    ray_limit = ray_count;
    beat_limit = beat_count;
    @(posedge clk);
    #(clk_period_ns * 0.37);
    rst_n = 1'b1;
    streams_on = 1;
    ray_valid = 1'b1;
    ray_data = ray_mem[0];
    shell_valid = 1'b1;
    shell_data = beat_mem[0];
    cand_ready = 1'b1;

    // counter read right after the release
    tries = 0;
    refused = 1;
    while (refused && tries < 12) begin
      check_live_counter(ADDR_RAYS, "RAYS after rst_n", refused);
      tries++;
    end
    if (refused) begin
      report_error("RAYS reads still refused 12 accesses after rst_n was released");
    end
    expect_read(ADDR_LANE_MASK, lane_bits, "LANE_MASK after rst_n");
    check_live_counter(ADDR_CANDS, "CANDS after rst_n", refused);
    if (refused) report_error("CANDS read after rst_n got apb_pslverr");

    wait_done();
    check_counters(0);
  endtask

  task automatic run_reset_apb();
    logic [31:0] value;
    logic        slverr;
    bit          done;
    int          waits;
    bit          refused;
    logic [31:0] first_mask;
    logic [31:0] second_mask;
    logic [31:0] third_mask;

    load_case("reset_a");
    power_on();
    read_id();
    wait_compute_ready();
    if (leaf_count < 6) begin
      fail_now("case reset_a needs at least 6 leaves");
    end

    ray_gap_pct = 15;
    ray_gap_max = 3;
    shell_gap_pct = 15;
    shell_gap_max = 3;
    ready_mode = READY_SHORT;
    first_mask = lane_bits & 32'h0000_3C3C;
    second_mask = lane_bits & 32'h0000_0FF0;
    third_mask = lane_bits & 32'h0000_A5A5;

    // one write, then presetn with leaf 2 held back
    start_streams(ray_count, leaf_first_beat[2]);
    wait_beats(leaf_first_beat[2]);
    write_mask(first_mask, '0, "first mask write");
    pulse_presetn(3);
    expect_read(ADDR_LANE_MASK, first_mask, "LANE_MASK in the first pclk cycle after presetn, one write");
    repeat (8) @(posedge pclk);
    expect_read(ADDR_LANE_MASK, first_mask, "LANE_MASK after presetn, one write");
    write_mask(lane_bits, '0, "full mask for leaf 2");
    beat_limit = leaf_first_beat[3];

    // two writes, then presetn with leaf 3 held back
    wait_beats(leaf_first_beat[3]);
    write_mask(second_mask, '0, "second mask write");
    pulse_presetn(2);
    expect_read(ADDR_LANE_MASK, second_mask, "LANE_MASK in the first pclk cycle after presetn, two writes");
    repeat (8) @(posedge pclk);
    expect_read(ADDR_LANE_MASK, second_mask, "LANE_MASK after presetn, two writes");
    write_mask(lane_bits, '0, "full mask for leaf 3");
    beat_limit = leaf_first_beat[4];

    // presetn while leaf 3 loads, then a counter read in the first pclk cycle
    wait_beats(leaf_first_beat[3] + 6);
    pulse_presetn(4);
    check_live_counter(ADDR_RAYS, "RAYS in the first pclk cycle after presetn", refused);
    if (refused) report_error("RAYS read right after presetn got apb_pslverr");
    expect_read(ADDR_LANE_MASK, lane_bits, "LANE_MASK after presetn in mid-traffic");
    beat_limit = leaf_first_beat[5];

    // presetn during a mask write, with leaf 5 held back
    wait_beats(leaf_first_beat[5]);
    @(posedge pclk);
    fork
      apb_access(1, ADDR_LANE_MASK, third_mask, value, slverr, done, waits);
      begin
        @(posedge pclk);
        @(posedge pclk);
        #1.2;
        presetn = 1'b0;
        apb_abort = 1;
      end
    join
    repeat (3) @(posedge pclk);
    #2.1;
    presetn = 1'b1;
    apb_abort = 0;
    $display("mask write cut by presetn after %0d wait states, completed %0d", waits, done);
    apb_read(ADDR_LANE_MASK, value, slverr);
    $display("LANE_MASK after the cut write: %h", value);
    if (slverr || (value != lane_bits && value != third_mask)) begin
      report_error($sformatf("LANE_MASK after presetn cut a write: %h (apb_pslverr %0d), expected %h or %h", value,
                             slverr, lane_bits, third_mask));
    end
    write_mask(lane_bits, '0, "full mask for leaf 5");
    beat_limit = beat_count;

    wait_done();
    expect_read(ADDR_STATUS, 32'h0, "STATUS at the end");
    check_counters(0);
  endtask

  // DERIVED LEAVES
  // A ray's interval against a shell does not depend on the rest of its
  // leaf, so a leaf made of some rays and some shells of a model leaf expects
  // the model's candidates of those pairs, in the model's order.
  logic [271:0] source_ray    [0:MAX_RAYS-1];
  logic [511:0] source_beat   [0:MAX_BEATS-1];
  logic [79:0]  source_cand   [0:MAX_CANDS-1];
  int           source_ray_of [0:MAX_CANDS-1];
  int           cand_place    [0:MAX_CANDS-1];
  int           source_leaves = 0;
  int           source_first_ray  [0:MAX_LEAVES];
  int           source_first_beat [0:MAX_LEAVES];
  int           source_first_cand [0:MAX_LEAVES];
  int           source_rays   [0:MAX_LEAVES-1];
  int           source_shells [0:MAX_LEAVES-1];

  task automatic keep_source();
    source_leaves = leaf_count;
    for (int k = 0; k <= leaf_count; k++) begin
      source_first_ray[k] = leaf_first_ray[k];
      source_first_beat[k] = leaf_first_beat[k];
      source_first_cand[k] = leaf_first_cand[k];
    end
    for (int k = 0; k < leaf_count; k++) begin
      source_rays[k] = leaf_rays[k];
      source_shells[k] = leaf_shells[k];
    end
    for (int r = 0; r < ray_count; r++) begin
      source_ray[r] = ray_mem[r];
    end
    for (int b = 0; b < beat_count; b++) begin
      source_beat[b] = beat_mem[b];
    end
    for (int i = 0; i < cand_count; i++) begin
      source_cand[i] = cand_mem[i];
      source_ray_of[i] = cand_ray[i];
    end
  endtask

  task automatic clear_build();
    leaf_count = 0;
    ray_count = 0;
    beat_count = 0;
    cand_count = 0;
  endtask

  // Shells are picked by position, so a leaf whose shell IDs repeat is only
  // taken whole.
  function automatic bit shell_ids_distinct(input int leaf);
    for (int a = 0; a < source_shells[leaf]; a++) begin
      for (int b = a + 1; b < source_shells[leaf]; b++) begin
        if (source_beat[source_first_beat[leaf] + 2 * a][313:288] ==
            source_beat[source_first_beat[leaf] + 2 * b][313:288]) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  task automatic add_leaf(input int leaf, input logic [7:0] ray_pick, input logic [255:0] shell_pick);
    int           rays;
    int           shells;
    int           count;
    int           last;
    int           position;
    logic [511:0] beat0;

    rays = 0;
    for (int r = 0; r < source_rays[leaf]; r++) begin
      if (ray_pick[r]) begin
        ray_mem[ray_count + rays] = source_ray[source_first_ray[leaf] + r];
        rays++;
      end
    end
    last = -1;
    for (int s = 0; s < source_shells[leaf]; s++) begin
      if (shell_pick[s]) begin
        last = s;
      end
    end
    if (rays == 0 || last < 0) begin
      fail_now($sformatf("derived leaf of leaf %0d has no ray or no shell", leaf));
    end
    shells = 0;
    for (int s = 0; s < source_shells[leaf]; s++) begin
      if (shell_pick[s]) begin
        beat0 = source_beat[source_first_beat[leaf] + 2 * s];
        beat0[314] = s == last;
        if (shells == 0) begin
          beat0[317:315] = rays - 1;
        end
        beat_mem[beat_count + 2 * shells] = beat0;
        beat_mem[beat_count + 2 * shells + 1] = source_beat[source_first_beat[leaf] + 2 * s + 1];
        shells++;
      end
    end
    count = 0;
    for (int i = source_first_cand[leaf]; i < source_first_cand[leaf + 1]; i++) begin
      position = -1;
      for (int s = 0; s < source_shells[leaf] && position < 0; s++) begin
        if (source_beat[source_first_beat[leaf] + 2 * s][313:288] == source_cand[i][25:0]) begin
          position = s;
        end
      end
      if (position < 0) begin
        fail_now($sformatf("case %s candidate %0d names shell %h, which is not in leaf %0d", case_name, i,
                           source_cand[i][25:0], leaf));
      end
      if (ray_pick[source_ray_of[i] - source_first_ray[leaf]] && shell_pick[position]) begin
        cand_mem[cand_count + count] = source_cand[i];
        count++;
      end
    end
    leaf_word[leaf_count] = {16'h0, count[15:0], shells[7:0], rays[7:0], lane_bits[15:0]};
    leaf_count++;
    ray_count += rays;
    beat_count += 2 * shells;
    cand_count += count;
  endtask

  function automatic logic [26:0] issue_key(input logic [79:0] record, input int position);
    logic [18:0] entry;
    entry = record[60:42];
    return {entry[18] ? {1'b0, ~entry[17:0]} : {1'b1, entry[17:0]}, 8'(position)};
  endfunction

  // A model leaf with its shells in another order. Each shell then sits in
  // another lane, and equal entries leave in the new shell order, so every
  // ray's candidates are sorted again. A leaf whose shell IDs repeat keeps
  // its order.
  task automatic add_shuffled_leaf(input int leaf);
    int           shells;
    int           rays;
    int           source_of [0:255];
    int           place_of  [0:255];
    int           pick;
    int           held;
    int           count;
    int           first;
    int           position;
    int           slot;
    logic [511:0] beat0;
    logic [79:0]  record;

    shells = source_shells[leaf];
    rays = source_rays[leaf];
    for (int p = 0; p < shells; p++) begin
      source_of[p] = p;
    end
    if (shell_ids_distinct(leaf)) begin
      for (int p = shells - 1; p > 0; p--) begin
        pick = main_draw(p + 1);
        held = source_of[p];
        source_of[p] = source_of[pick];
        source_of[pick] = held;
      end
    end
    for (int p = 0; p < shells; p++) begin
      place_of[source_of[p]] = p;
    end

    for (int r = 0; r < rays; r++) begin
      ray_mem[ray_count + r] = source_ray[source_first_ray[leaf] + r];
    end
    for (int p = 0; p < shells; p++) begin
      beat0 = source_beat[source_first_beat[leaf] + 2 * source_of[p]];
      beat0[314] = p == shells - 1;
      if (p == 0) begin
        beat0[317:315] = rays - 1;
      end
      beat_mem[beat_count + 2 * p] = beat0;
      beat_mem[beat_count + 2 * p + 1] = source_beat[source_first_beat[leaf] + 2 * source_of[p] + 1];
    end

    // candidates ray by ray, each inserted in issue order
    count = 0;
    for (int r = 0; r < rays; r++) begin
      first = cand_count + count;
      for (int i = source_first_cand[leaf]; i < source_first_cand[leaf + 1]; i++) begin
        if (source_ray_of[i] == source_first_ray[leaf] + r) begin
          record = source_cand[i];
          position = -1;
          for (int s = 0; s < shells && position < 0; s++) begin
            if (source_beat[source_first_beat[leaf] + 2 * s][313:288] == record[25:0]) begin
              position = place_of[s];
            end
          end
          if (position < 0) begin
            fail_now($sformatf("case %s candidate %0d names shell %h, which is not in leaf %0d", case_name, i,
                               record[25:0], leaf));
          end
          slot = cand_count + count;
          while (slot > first &&
                 issue_key(cand_mem[slot - 1], cand_place[slot - 1]) > issue_key(record, position)) begin
            cand_mem[slot] = cand_mem[slot - 1];
            cand_place[slot] = cand_place[slot - 1];
            slot--;
          end
          cand_mem[slot] = record;
          cand_place[slot] = position;
          count++;
        end
      end
    end
    leaf_word[leaf_count] = {16'h0, count[15:0], shells[7:0], rays[7:0], lane_bits[15:0]};
    leaf_count++;
    ray_count += rays;
    beat_count += 2 * shells;
    cand_count += count;
  endtask

  function automatic logic [255:0] first_shells(input int count);
    return (256'h1 << count) - 1;
  endfunction

  function automatic logic [255:0] some_shells(input int leaf);
    logic [255:0] pick;
    pick = '0;
    if (!shell_ids_distinct(leaf)) begin
      return first_shells(source_shells[leaf]);
    end
    for (int s = 0; s < source_shells[leaf]; s++) begin
      pick[s] = main_draw(2);
    end
    if (pick == 0) begin
      pick[main_draw(source_shells[leaf])] = 1'b1;
    end
    return pick;
  endfunction

  function automatic logic [7:0] some_rays(input int leaf);
    logic [7:0] pick;
    pick = 8'(main_draw(256)) & 8'((16'h1 << source_rays[leaf]) - 1);
    if (pick == 0) begin
      pick[main_draw(source_rays[leaf])] = 1'b1;
    end
    return pick;
  endfunction

  // Model leaves are followed by shorter leaves of the same rays, so a lane
  // that keeps a shell it was not given shows up as an extra candidate. A
  // leaf's shells are then loaded and left unswapped when rst_n falls, and
  // the first leaf after the reset loads only two lanes.
  task automatic run_leaves();
    int          bait;
    logic [7:0]  all_rays;
    logic [31:0] value;
    logic        slverr;
    bit          done;
    int          waits;

    load_case("stalls");
    power_on();
    read_id();
    wait_compute_ready();
    if (leaf_count < 8 || !shell_ids_distinct(0)) begin
      fail_now("case stalls needs 8 leaves, the first with distinct shell IDs");
    end
    keep_source();

    // model leaves and their parts
    clear_build();
    for (int k = 0; k < 3; k++) begin
      all_rays = 8'((16'h1 << source_rays[k]) - 1);
      add_leaf(k, all_rays, first_shells(source_shells[k]));
      case (k)
        0:       add_leaf(k, all_rays, first_shells(1 + main_draw(source_shells[k] - 1)));
        1:       add_leaf(k, some_rays(k), some_shells(k));
        default: add_leaf(k, some_rays(k), 256'h1 << (source_shells[k] - 1));
      endcase
    end
    bait = leaf_count;
    add_leaf(3, 8'((16'h1 << source_rays[3]) - 1), first_shells(source_shells[3]));
    index_case("stalls, derived leaves");

    ray_gap_pct = 10;
    ray_gap_max = 3;
    shell_gap_pct = 10;
    shell_gap_max = 3;
    ready_mode = READY_SHORT;
    start_streams(leaf_first_ray[bait], beat_count);
    while (cand_next < leaf_first_cand[bait] || beat_next < beat_count) begin
      @(posedge clk);
    end
    wait_clk(20 + main_draw(20));

    // A mask write right behind a counter read waits for the read's
    // acknowledge to fall, and rst_n falls while it waits. The write must
    // fail, and the mask is the reset's.
    expect_read(ADDR_CANDS, leaf_first_cand[bait], "CANDS before the reset");
    fork
      apb_access(1, ADDR_LANE_MASK, lane_bits & 32'h0000_0C03, value, slverr, done, waits);
      begin
        between_clk_edges();
        rst_n = 1'b0;
        streams_on = 0;
        ray_valid = 1'b0;
        shell_valid = 1'b0;
        cand_ready = 1'b0;
      end
    join
    if (!done || !slverr) begin
      report_error($sformatf("LANE_MASK write cut by rst_n: completed %0d after %0d wait states, apb_pslverr %0d",
                             done, waits, slverr));
    end
    if (cand_next != leaf_first_cand[bait]) begin
      report_error($sformatf("%0d candidates before the reset, %0d expected", cand_next, leaf_first_cand[bait]));
    end
    repeat (4) @(posedge pclk);
    expect_read(ADDR_STATUS, 32'h1, "STATUS in compute reset");

    // after the reset
    clear_build();
    add_leaf(3, 8'((16'h1 << source_rays[3]) - 1), first_shells(2));
    for (int k = 4; k < 8; k++) begin
      all_rays = 8'((16'h1 << source_rays[k]) - 1);
      add_leaf(k, all_rays, first_shells(source_shells[k]));
      add_leaf(k, some_rays(k), (k % 2 == 0) ? some_shells(k) : first_shells(1 + main_draw(source_shells[k] - 1)));
    end
    index_case("stalls, derived leaves after rst_n");
    restart_streams();
    ray_limit = ray_count;
    beat_limit = beat_count;
    @(posedge clk);
    #(clk_period_ns * 0.41);
    rst_n = 1'b1;
    streams_on = 1;
    ray_valid = 1'b1;
    ray_data = ray_mem[0];
    shell_valid = 1'b1;
    shell_data = beat_mem[0];
    cand_ready = 1'b1;
    wait_done();
    expect_read(ADDR_LANE_MASK, lane_bits, "LANE_MASK after rst_n cut a mask write");
    check_counters(0);
  endtask

  // TEST SELECTION
  int seed = 1;

  initial begin
    seed = 1;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if (!$value$plusargs("error_limit=%d", error_limit)) begin
      error_limit = 20;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      main_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
      drive_state = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
    end
    $display("test %s, seed %0d, clk period %0.4f ns", test_name, seed, clk_period_ns);

    case (test_name)
      "basic":         begin cycle_limit = 60000; run_basic(); end
      "workload":      begin cycle_limit = 10000; run_workload(); end
      "latency":       begin cycle_limit = 10000; run_latency(); end
      "short":         begin cycle_limit = 60000; run_short(); end
      "oversize":      begin cycle_limit = 40000; run_oversize(); end
      "stalls":        begin cycle_limit = 30000; run_stalls(); end
      "mask":          begin cycle_limit = 40000; run_mask(); end
      "reset_compute": begin cycle_limit = 40000; run_reset_compute(); end
      "reset_apb":     begin cycle_limit = 40000; run_reset_apb(); end
      "leaves":        begin cycle_limit = 40000; run_leaves(); end
      default:         fail_now($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // PORT ASSERTIONS
  cand_held: assert property (@(posedge clk) disable iff (!rst_n)
                              cand_valid && !cand_ready |=> cand_valid && $stable(cand_data))
    else report_error("cand_valid fell or cand_data changed before cand_ready");

  ray_held: assert property (@(posedge clk) disable iff (!rst_n)
                             ray_valid && !ray_ready |=> ray_valid && $stable(ray_data))
    else report_error("bench changed ray_data before the transfer");

  shell_held: assert property (@(posedge clk) disable iff (!rst_n)
                               shell_valid && !shell_ready |=> shell_valid && $stable(shell_data))
    else report_error("bench changed shell_data before the transfer");

  clk_known: assert property (@(posedge clk) disable iff (!rst_n)
                              !$isunknown({ray_ready, shell_ready, cand_valid}))
    else report_error("unknown value on ray_ready, shell_ready or cand_valid");

  cand_known: assert property (@(posedge clk) disable iff (!rst_n)
                               cand_valid |-> !$isunknown(cand_data))
    else report_error("unknown value on cand_data");

  pready_known: assert property (@(posedge pclk) disable iff (!presetn) !$isunknown(apb_pready))
    else report_error("unknown value on apb_pready");

  response_known: assert property (@(posedge pclk) disable iff (!presetn)
                                   apb_psel && apb_penable && apb_pready |-> !$isunknown({apb_pslverr, apb_prdata}))
    else report_error("unknown value on apb_pslverr or apb_prdata");

endmodule
