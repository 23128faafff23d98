// ============================================================================
// flm_tb_runs.svh
// Runs of the top-level testbench
// ============================================================================

  task automatic run_selected();
    case (test_name)
      "workload":  run_workload();
      "resets":    run_resets();
      "mac":       run_mac();
      "store":     run_store();
      "cutoff":    run_cutoff();
      "errors":    run_errors();
      "sync":      run_sync();
      "registers": run_registers();
      "period":    run_period();
      "switch":    run_switch();
      default: begin
        $display("unknown run %s", test_name);
        errors++;
      end
    endcase
  endtask

  // ==========================================================================
  // Shared traffic
  // ==========================================================================

  function automatic int random_pages(int limit);
    return 1 + int'($urandom % limit);
  endfunction

  // One packet with random modulation, slots, preamble and length. The
  // scheduler alternates the tag of each interlace.
  int next_tag[MAX_LANES][4];

  task automatic send_random_packet(int k, int interlace, int page_limit, int slot_limit, longint not_before = 0);
    int pages;
    int tag;
    pages = random_pages(page_limit);
    tag = next_tag[k][interlace];
    next_tag[k][interlace] = 1 - tag;
    send_packet(k, interlace, pages, tag, int'($urandom % 3), 1 + int'($urandom % slot_limit),
                int'($urandom % 4), 1 + int'($urandom % (8 * pages)), not_before);
  endtask

  // Refill every interlace whose waiting place has emptied
  task automatic refill(int first_lane, int page_limit, int slot_limit);
    for (int k = first_lane; k < lanes; k++)
      for (int i = 0; i < 4; i++)
        if (model.lane[k].waiting[i] == null && pages_queued(k, i) == 0)
          fork
            automatic int lane_k = k;
            automatic int interlace = i;
            send_random_packet(lane_k, interlace, page_limit, slot_limit);
          join_none
  endtask

  function automatic int pages_queued(int k, int interlace);
    int count;
    count = 0;
    foreach (stream_queue[n])
      if (stream_queue[n].lane == k && stream_queue[n].interlace == interlace && stream_queue[n].kind == KIND_HEADER)
        count++;
    if (stream_busy && stream_beat.lane == k && stream_beat.interlace == interlace && stream_beat.kind == KIND_HEADER)
      count++;
    return count;
  endfunction

  // ==========================================================================
  // workload: every lane and interlace busy, lane 0 at capacity
  // ==========================================================================

  task automatic run_workload();
    longint last_slot;
    int idle;
    int fifth_sent;

    last_slot = 4;
    void'($value$plusargs("slots=%d", last_slot));
    watchdog_ns = 2.0e6 + clk_period * SLOT_CYCLES * (last_slot + 2);

    bring_up(1);
    align_now();
    plan_burst_words(0, 4 * last_slot + 7, 30);

    // Lane 0 holds four 8-page single-slot packets, one per interlace
    for (int s = 1; s <= 4; s++)
      send_packet(0, s % 4, 8, s % 2, (s - 1) % 3, 1, s % 4, 64);

    // Other lanes get mixed packets of up to four pages, two per interlace
    // Their interlace 1 packets take one slot, so every lane frees pages at
    // the slot 5 decision point.
    for (int s = 1; s <= 4; s++)
      for (int k = 1; k < lanes; k++)
        send_random_packet(k, s % 4, 4, (s == 1) ? 1 : 2);

    // Every lane in turn: a gain write held pending, its read-back, and a
    // second write that waits for the commit
    fork
      begin
        longint b;
        for (int k = 0; k < lanes; k++) begin
          b = 5 + 2 * k;
          if (b > 4 * last_slot + 3)
            break;
          pending_gain_pair(k, (7 * k + 14) % 64, b);
        end
      end
    join_none

    // A fifth header for lane 0 waits in the scheduler for credits
    fork
      begin
        send_packet(0, 1, 8, 1, 2, 1, 0, 40);
        fifth_sent = 1;
        note("lane 0 fifth header released by returned credits");
      end
    join_none

    for (longint n = 1; n <= last_slot; n++) begin
      wait_g(decision(n, lanes - 1) + 300);
      refill(1, 4, 2);
      if (fifth_sent)
        fail("lane 0 fifth header went out before any credit came back");
    end

    // A malformed header on every lane, taken two cycles before the lane's
    // slot 5 decision point: its pages come back beside the freed ones
    if (last_slot == 4)
      for (int k = 0; k < lanes; k++) begin
        credits[k] -= 2;
        send_beat(k, 1, KIND_HEADER, 1'b0, header_word(2, 0, 3, 1, 0, 0), at(decision(5, k) - 2));
      end

    // Lane 0's slot 1 packet ends at the slot 5 decision point and frees 8 pages
    wait_g(decision(last_slot + 1, 0) + 4 * lanes + 20);
    if (!fifth_sent && last_slot == 4)
      fail("lane 0 fifth header did not go out when its credits came back");
    wait_g(slot_start(last_slot + 1) + CHIP_CYCLES * 4);
    idle = model.idle_slots(1, last_slot);
    if (strobe_interval_bad || strobe_interval != CHIP_CYCLES)
      fail($sformatf("chip strobe interval %0d, irregular %b", strobe_interval, strobe_interval_bad));
    note($sformatf("%0d lane-slots transmitted, %0d idle", model.transmitted_slots(1, last_slot), idle));

    for (int k = 0; k < lanes; k++)
      expect_read(lane_address(k, LANE_STATUS), 32'h3, 32'h3);
    check_credits_home();
    check_counters();
    check_free_pages();

    $display("FIGURE chip_interval_cycles %0d", strobe_interval);
    $display("FIGURE idle_slots %0d", idle);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // A write just after lane k's window opening of burst b stays pending until
  // the next opening; a second write to the same entry waits for that commit.
  task automatic pending_gain_pair(int k, int entry, longint b);
    bit [15:0] first_value;
    bit [15:0] second_value;
    bit [31:0] data;
    bit error;
    first_value = ~model.gain_read(k, entry) ^ 16'($urandom % 256);
    second_value = ~first_value;
    wait_g(model.lane[k].opening(b) + 30);
    write_gain(k, entry, first_value);
    apb_read(lane_address(k, GAIN_BASE + 16'(4 * entry)), data, error);
    if (error || data[15:0] != first_value)
      fail($sformatf("lane %0d read of a pending gain gave %h (error %b), expected %h", k, data[15:0], error, first_value));
    write_gain(k, entry, second_value);
    if (g_now() < model.lane[k].opening(b + 1))
      fail($sformatf("lane %0d second gain write completed before the first was committed", k));
    expect_read(lane_address(k, GAIN_BASE + 16'(4 * entry)), {16'h0, second_value}, 32'hFFFF);
  endtask

  // ==========================================================================
  // resets: each reset alone, together, short, and across APB transfers
  // ==========================================================================

  task automatic pulse_rst_n(real length_ns);
    #(1.0);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_presetn(real length_ns);
    #(1.0);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  // Access in the first pclk cycle after a reset: it may end in PSLVERR with
  // no effect, or complete normally with its effect.
  task automatic first_cycle_write(bit [15:0] address, bit [31:0] value, bit [31:0] old_value, bit [31:0] mask);
    bit error;
    bit [31:0] data;
    longint g_start;
    longint g_end;
    apb_write(address, value, error);
    g_start = aligned ? apb_start_cycle - gbase : NO_CYCLE;
    g_end = g_now();
    apb_read(address, data, error);
    if (error)
      fail($sformatf("read back of %h after a reset ended with PSLVERR", address));
    else if ((data & mask) != (value & mask) && (data & mask) != (old_value & mask))
      fail($sformatf("write of %h to %h in the first cycle after reset left %h", value, address, data));
    else if ((data & mask) == (value & mask) && address == REG_PILOT_LEVEL) begin
      model.pilot_level = int'(value[10:0]);
      pilot_value = value & mask;
    end else if ((data & mask) == (value & mask) && address >= 16'h1000 && address % 16'h200 >= GAIN_BASE) begin
      model.gain_write(int'((address - 16'h1000) / 16'h200), int'((address % 16'h200 - GAIN_BASE) / 4),
                       value[15:0], g_start, g_end);
    end
  endtask

  // Release a reset just before a pclk edge and queue an access for that edge,
  // so its setup phase is the first pclk cycle after the reset.
  task automatic release_before_edge(bit core_side);
    @(posedge pclk);
    #(pclk_period - 1.0);
    if (core_side)
      rst_n = 1'b1;
    else
      presetn = 1'b1;
  endtask

  // Reset one side while a gain write is in flight, d core cycles after its start
  task automatic reset_during_write(bit core_side, int k, int entry, int d);
    bit [15:0] old_value;
    bit [15:0] new_value;
    bit [31:0] data;
    bit error;
    bit [15:0] neighbour;

    old_value = model.gain_read(k, entry);
    new_value = old_value ^ 16'(1 + $urandom % 16'hFFFE);
    neighbour = model.gain_read((k + 1) % lanes, entry);
    fork
      begin
        bit unused;
        apb_write(lane_address(k, GAIN_BASE + 16'(4 * entry)), {16'h0, new_value}, unused);
      end
      begin
        wait_cycles(d + 1);
        if (core_side)
          pulse_rst_n(200.0);
        else
          pulse_presetn(200.0);
      end
    join
    while (apb_busy)
      @(posedge pclk);
    wait_cycles(30);

    apb_read(lane_address(k, GAIN_BASE + 16'(4 * entry)), data, error);
    if (error)
      fail($sformatf("gain read after reset at offset %0d ended with PSLVERR", d));
    else if (data[15:0] != old_value && data[15:0] != new_value)
      fail($sformatf("%s reset at offset %0d of a gain write left lane %0d entry %0d at %h, neither %h nor %h",
                     core_side ? "core" : "APB", d, k, entry, data[15:0], old_value, new_value));
    else
      model.set_gain(k, entry, data[15:0]);
    expect_read(lane_address((k + 1) % lanes, GAIN_BASE + 16'(4 * entry)), {16'h0, neighbour}, 32'hFFFF);
    expect_read(lane_address(k, GAIN_BASE + 16'(4 * ((entry + 1) % 64))), {16'h0, model.gain_read(k, (entry + 1) % 64)}, 32'hFFFF);
    expect_read(REG_PILOT_LEVEL, pilot_value, 32'h7FF);
    for (int j = 0; j < lanes; j++)
      expect_read(lane_address(j, LANE_CTRL), lane_ctrl_value[j], 32'h01FF_0001);
  endtask

  // A PILOT_LEVEL write started in each of eight pclk cycles after rst_n
  // ends, so that one of them sees the core come back between its setup and
  // access phases. A write that ends with PSLVERR has no effect, and each of
  // the two reads that follow answers for itself.
  task automatic writes_around_core_return();
    bit [31:0] value;
    bit [31:0] data;
    bit error;
    bit read_error;
    int refused;
    int tries;
    refused = 0;
    for (int d = 0; d < 8; d++) begin
      #(1.0);
      rst_n = 1'b0;
      #(200.0);
      release_before_edge(1'b1);
      repeat (d)
        @(posedge pclk);
      value = 32'(600 + 17 * d);
      apb_write(REG_PILOT_LEVEL, value, error);
      tries = 0;
      do begin
        apb_read(REG_PILOT_LEVEL, data, read_error);
        tries++;
      end while (read_error && tries < 20);
      for (int n = 0; n < 2; n++) begin
        if (read_error || data[10:0] != (error ? 11'd512 : value[10:0]))
          fail($sformatf("PILOT_LEVEL write %0d pclk cycles after rst_n, PSLVERR %b, read back %0d (PSLVERR %b)",
                         d, error, data[10:0], read_error));
        apb_read(REG_PILOT_LEVEL, data, read_error);
      end
      if (!error) begin
        model.pilot_level = int'(value[10:0]);
        pilot_value = value;
      end
      refused += error;
    end
    if (refused == 0 || refused == 8)
      fail($sformatf("%0d of 8 writes around the core's return were refused, so none met it", refused));
    else
      note($sformatf("%0d of 8 writes around the core's return refused", refused));
  endtask

  // Every unit on the core reset leaves it on the third clk edge after rst_n
  // rises (Invermere-FLM Specification, section 2.2), and while the time base
  // is unaligned nothing gives one lane's registers a timing of their own, so
  // a gain read issued as rst_n rises ends at the same time for every lane
  // when the release meets both clocks at the same phases. Each release lies
  // half a clk period after a clk edge and at one of eight phases of pclk, and
  // is repeated for every lane a whole number of common periods of the two
  // clocks later, where both phases recur.
  localparam int RELEASE_PHASES = 8;

  function automatic longint greatest_common_divisor(longint a, longint b);
    longint rest;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  // One simulator truncates $realtime to an integer inside an expression, so
  // it is copied into a real first.
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  task automatic reset_release_per_lane();
    longint  clk_ps;
    longint  pclk_ps;
    longint  base_ps;
    longint  pclk_edge_ps;
    longint  beat_edges;
    longint  lead_edges;
    longint  fall_ps;
    longint  gap_edges;
    longint  release_edge[RELEASE_PHASES];
    longint  release_at;
    realtime release_time;
    longint  start_ps;
    realtime took[MAX_LANES][RELEASE_PHASES];
    logic [31:0] data;
    bit      error;
    int      tries;
    string   times;

    // Periods as simulated, in ps
    @(posedge pclk);
    pclk_edge_ps = now_ps();
    @(posedge pclk);
    pclk_ps = now_ps() - pclk_edge_ps;
    @(posedge clk);
    base_ps = now_ps();
    @(posedge clk);
    clk_ps = now_ps() - base_ps;

    // Plan, in clk edges counted from base_ps
    beat_edges = pclk_ps / greatest_common_divisor(clk_ps, pclk_ps);
    lead_edges = (200000 - clk_ps / 2 + clk_ps - 1) / clk_ps;
    fall_ps    = lead_edges * clk_ps + clk_ps / 2 - 200000;
    gap_edges  = (2000000 + clk_ps - 1) / clk_ps;

    // Release p lies (2p + 1) / 16 of a pclk period after a rising pclk edge,
    // or as near as the edges of one common period allow. The phases are
    // found among whole clk periods: a release moved by less than one is
    // taken by the same clk edge, and the core would see no change.
    release_at = lead_edges + 1;
    for (int p = 0; p < RELEASE_PHASES; p++) begin
      longint wanted;
      longint phase;
      longint distance;
      longint best;
      wanted = pclk_ps * (2 * p + 1) / (2 * RELEASE_PHASES);
      best = pclk_ps;
      release_edge[p] = release_at;
      for (longint n = release_at; n < release_at + beat_edges; n++) begin
        phase = (base_ps + n * clk_ps + clk_ps / 2 - pclk_edge_ps) % pclk_ps;
        distance = (phase > wanted) ? phase - wanted : wanted - phase;
        if (pclk_ps - distance < distance)
          distance = pclk_ps - distance;
        if (distance < best) begin
          best = distance;
          release_edge[p] = n;
        end
        if (best <= pclk_ps / (4 * RELEASE_PHASES))
          break;
      end
      release_at = release_edge[p] + gap_edges;
    end

    // Room in the watchdog for one common period per release
    watchdog_ns += real'(lanes * RELEASE_PHASES * beat_edges * clk_ps) / 1000.0;
    start_ps = now_ps();

    for (int k = 0; k < lanes; k++)
      for (int p = 0; p < RELEASE_PHASES; p++) begin

        // Next recurrence of this phase with room for the pulse
        release_at = release_edge[p];
        while (base_ps + (release_at - lead_edges) * clk_ps <= now_ps() + clk_ps)
          release_at += beat_edges;
        while (now_ps() < base_ps + (release_at - lead_edges) * clk_ps - clk_ps / 2)
          @(posedge clk);

        // rst_n alone for its minimum length
        #(real'(fall_ps) / 1000.0);
        rst_n = 1'b0;
        #(200.0);
        rst_n = 1'b1;
        release_time = $realtime;
        if (now_ps() != base_ps + release_at * clk_ps + clk_ps / 2) begin
          fail($sformatf("rst_n rose at %0d ps, planned for %0d ps", now_ps(),
                         base_ps + release_at * clk_ps + clk_ps / 2));
          return;
        end

        // First gain entry at once, again after each PSLVERR of the core's
        // reset (Invermere-FLM Interface, section 8)
        tries = 0;
        do begin
          apb_read(lane_address(k, GAIN_BASE), data, error);
          tries++;
        end while (error && tries < 20);
        took[k][p] = apb_end_time - release_time;
        if (error)
          fail($sformatf("lane %0d gain read after rst_n at phase %0d still ended with PSLVERR after %0d tries",
                         k, p, tries));
        else if (data !== {16'h0, model.gain_read(k, 0)})
          fail($sformatf("lane %0d gain 0 after rst_n at phase %0d read %h, expected %h", k, p, data,
                         model.gain_read(k, 0)));
      end

    // The read is held while the lane goes once through its gain table after
    // reset, 66 cycles, and that hold is what shows a lane that left
    // reset on another edge. A lane 0 read that ends sooner has compared
    // nothing, and fails.
    times = "";
    for (int p = 0; p < RELEASE_PHASES; p++) begin
      times = {times, $sformatf(" %0.3f", took[0][p])};
      if (took[0][p] < 64.0 * real'(clk_ps) / 1000.0)
        fail($sformatf("lane 0 gain read ended %0.3f ns after rst_n rose at phase %0d, within 64 clk periods",
                       took[0][p], p));
      for (int k = 1; k < lanes; k++)
        if (took[k][p] > took[0][p] + 1.0 || took[k][p] < took[0][p] - 1.0)
          fail($sformatf("lane %0d gain read ended %0.3f ns after rst_n rose at phase %0d, lane 0's %0.3f ns",
                         k, took[k][p], p, took[0][p]));
    end
    note($sformatf("gain reads after rst_n, lane 0, ns:%s; %0d releases over %0.1f us", times,
                   lanes * RELEASE_PHASES, real'(now_ps() - start_ps) / 1.0e6));
  endtask

  // An access begun in the first pclk cycle after presetn enters the
  // crossing two pclk edges later, as the slave leaves reset. A lane register
  // answers within 8 clk edges of that and pready follows within 3 pclk
  // edges, so the access sees at most 7 wait states. The limit allows one
  // more. A crossing still held by the access that presetn cut takes longer.
  localparam int RELEASE_WAIT_LIMIT = 8;

  int release_waits[$];

  // presetn for exactly its minimum length. It falls 1 ns before a pclk edge,
  // and 200 ns is ten pclk periods, so the access that follows begins in the
  // first pclk cycle after the release.
  task automatic presetn_minimum();
    @(posedge pclk);
    #(pclk_period - 1.0);
    presetn = 1'b0;
    #(200.0);
    presetn = 1'b1;
  endtask

  // A global register, a lane register or a gain entry (kind 0, 1 or 2),
  // begun in the first pclk cycle after presetn, with its wait bounded
  task automatic access_after_presetn(int kind, bit write, int k, int entry);
    apb_wait_limit = RELEASE_WAIT_LIMIT;
    case (kind)
      0:
        if (write)
          write_pilot(256 + int'($urandom % 1500));
        else
          expect_read(REG_PILOT_LEVEL, pilot_value, 32'h7FF);
      1:
        if (write)
          write_lane_ctrl(k, lane_ctrl_value[k][0], int'($urandom % 512));
        else
          expect_read(lane_address(k, LANE_CTRL), lane_ctrl_value[k], 32'h01FF_0001);
      default:
        if (write)
          write_gain(k, entry, 16'($urandom));
        else
          expect_read(lane_address(k, GAIN_BASE + 16'(4 * entry)), {16'h0, model.gain_read(k, entry)}, 32'hFFFF);
    endcase
    apb_wait_limit = APB_HANG_LIMIT;
    release_waits.push_back(apb_wait_states);
  endtask

  // A gain write just after lane k's window opening stays pending until the
  // next opening, and a second write to the lane waits behind it. presetn
  // cuts the second write 100 cycles into its wait, once before each kind of
  // access, and a cut write never reaches the table.
  task automatic presetn_behind_pending_write(int k, int pending_entry, int cut_entry);
    longint b;
    bit [15:0] pending_value;
    bit [15:0] kept_value;

    // Openings 160 chips apart, after the bursts at chips 400 and 560
    b = 1;
    while (model.lane[k].opening(b) < g_now() + 100)
      b += 4;
    pending_value = ~model.gain_read(k, pending_entry);
    kept_value = model.gain_read(k, cut_entry);
    wait_g(model.lane[k].opening(b) + 30);
    write_gain(k, pending_entry, pending_value);

    for (int kind = 0; kind < 3; kind++) begin
      fork
        begin
          bit error;
          apb_write(lane_address(k, GAIN_BASE + 16'(4 * cut_entry)), {16'h0, ~kept_value}, error);
          if (!apb_aborted)
            fail($sformatf("lane %0d gain write behind a pending one completed before presetn", k));
        end
        begin
          wait_cycles(100);
          presetn_minimum();
        end
      join
      access_after_presetn(kind, 1'b0, k, cut_entry);
    end

    // Pending write committed, cut write not carried out
    wait_g(model.lane[k].opening(b + 1) + 1);
    expect_read(lane_address(k, GAIN_BASE + 16'(4 * pending_entry)), {16'h0, pending_value}, 32'hFFFF);
    expect_read(lane_address(k, GAIN_BASE + 16'(4 * cut_entry)), {16'h0, kept_value}, 32'hFFFF);
  endtask

  // Unaligned, a gain write commits at once and the lane then sums its table
  // for 66 cycles. A read of the lane begun just after the write waits for
  // that pass, and presetn cuts it, once before each kind of access.
  task automatic presetn_during_totals_pass(int k, int entry);
    for (int kind = 0; kind < 3; kind++) begin
      write_gain(k, entry, 16'($urandom));
      fork
        begin
          logic [31:0] data;
          bit error;
          apb_read(lane_address(k, GAIN_BASE + 16'(4 * entry)), data, error);
          if (!apb_aborted)
            fail($sformatf("lane %0d gain read during the totals pass completed before presetn", k));
        end
        begin
          // Past the limit only a read held by the pass is still waiting
          do
            @(posedge pclk);
          while (apb_busy && !(apb_state == APB_ACCESS && apb_wait_states >= RELEASE_WAIT_LIMIT));
          presetn_minimum();
        end
      join
      access_after_presetn(kind, 1'b1, k, entry);
    end
    expect_read(lane_address(k, GAIN_BASE + 16'(4 * entry)), {16'h0, model.gain_read(k, entry)}, 32'hFFFF);
  endtask

  task automatic run_resets();
    bit [31:0] data;
    bit error;
    int spare;
    longint start;

    watchdog_ns = 2.0e6 + clk_period * SLOT_CYCLES * 2.0;

    // Random traffic, with the last lane left off for APB-side tests. One
    // gain entry of each lane keeps its power-up value.
    bring_up(0, 1);
    spare = lanes - 1;
    for (int k = 0; k < spare; k++)
      write_lane_ctrl(k, 1'b1, int'($urandom % 512));
    align_now();
    plan_burst_words(0, 11, 20);
    for (int s = 1; s <= 3; s++)
      for (int k = 0; k < lanes; k++)
        send_random_packet(k, s % 4, 5, 2);
    for (int n = 0; n < 20; n++)
      send_beat(int'($urandom % lanes), int'($urandom % 4), 3, 1'b0, random_data());

    // presetn alone in mid-traffic, across a write to the spare lane
    wait_g(slot_start(1) + 2000);
    for (int d = 0; d < 24; d += 2) begin
      bit [31:0] old_ctrl;
      bit [31:0] new_ctrl;
      old_ctrl = lane_ctrl_value[spare];
      new_ctrl = {7'b0, 9'($urandom), 16'b0};
      fork
        begin
          bit unused;
          apb_write(lane_address(spare, LANE_CTRL), new_ctrl, unused);
        end
        begin
          wait_cycles(d + 1);
          pulse_presetn(200.0);
        end
      join
      @(posedge pclk);
      apb_read(lane_address(spare, LANE_CTRL), data, error);
      if (error || ((data & 32'h01FF_0001) != old_ctrl && (data & 32'h01FF_0001) != new_ctrl))
        fail($sformatf("APB reset at offset %0d left LANE_CTRL %h (error %b), neither %h nor %h",
                       d, data, error, old_ctrl, new_ctrl));
      lane_ctrl_value[spare] = data & 32'h01FF_0001;
      model.set_offset_register(spare, int'(data[24:16]));
    end
    for (int k = 0; k < lanes; k++)
      expect_read(lane_address(k, LANE_CTRL), lane_ctrl_value[k], 32'h01FF_0001);
    expect_read(REG_PILOT_LEVEL, pilot_value, 32'h7FF);
    expect_read(REG_STATUS, 32'h1, 32'h1);

    // Access in the first cycle after presetn ends
    #(1.0);
    presetn = 1'b0;
    #(200.0);
    release_before_edge(1'b0);
    first_cycle_write(lane_address(spare, GAIN_BASE + 16'h4), 32'h0000_5A3C,
                      {16'h0, model.gain_read(spare, 1)}, 32'hFFFF);

    // ID read in the first cycle after presetn: the two-stage synchronizer
    // holds the slave for one more pclk cycle than an ID read takes
    begin
      int id_wait;
      apb_read(REG_ID, data, error);
      id_wait = apb_wait_states;
      #(1.0);
      presetn = 1'b0;
      #(200.0);
      release_before_edge(1'b0);
      apb_read(REG_ID, data, error);
      if (error || data != 32'h464C_0000 + lanes || apb_wait_states != id_wait + 1)
        fail($sformatf("ID read after presetn gave %h, error %b, after %0d wait states, expected %0d",
                       data, error, apb_wait_states, id_wait + 1));
    end

    // presetn while a gain write waits behind a pending one
    presetn_behind_pending_write(1, 5, 9);

    // Chips go on being checked through the first slot
    wait_g(slot_start(1) + 140000);

    // rst_n alone in mid-traffic: APB keeps answering, core registers refuse
    #(1.0);
    rst_n = 1'b0;
    start = cycle;
    #(60.0);
    apb_read(REG_ID, data, error);
    if (error || data != 32'h464C_0000 + lanes)
      fail($sformatf("ID during core reset read %h, error %b", data, error));
    apb_read(REG_STATUS, data, error);
    if (!error || apb_wait_states != 0)
      fail($sformatf("STATUS during core reset: PSLVERR %b after %0d wait states", error, apb_wait_states));
    plan_sync(cycle + 2);
    rpc_plan_lane[cycle + 3] = 0;
    rpc_plan_data[cycle + 3] = random_word();
    while (cycle - start < 25)
      @(posedge clk);
    release_before_edge(1'b1);
    first_cycle_write(REG_PILOT_LEVEL, 32'd700, 32'd512, 32'h7FF);
    wait_cycles(40);
    if (aligned)
      fail("cb_sync during core reset aligned the time base");
    expect_read(REG_STATUS, 32'h0, 32'h1);
    for (int k = 0; k < lanes; k++) begin
      expect_read(lane_address(k, LANE_CTRL), 32'h0);
      expect_read(lane_address(k, LANE_STATUS), 32'h0000_2000, 32'h0000_3F03);
    end
    check_counters();
    check_all_gains("after rst_n alone");
    writes_around_core_return();

    // presetn while a gain read waits for the totals pass
    presetn_during_totals_pass(2, 17);
    begin
      string waits;
      waits = "";
      foreach (release_waits[n])
        waits = {waits, $sformatf(" %0d", release_waits[n])};
      note($sformatf("first accesses after presetn, wait states:%s", waits));
    end

    // Across every cycle of a gain write, each reset alone at its minimum length
    for (int d = 0; d < 26; d++)
      reset_during_write(1'b0, d % lanes, d, d);
    for (int d = 0; d < 26; d++)
      reset_during_write(1'b1, d % lanes, 32 + d, d);

    // rst_n alone, released at the same phases for every lane
    reset_release_per_lane();

    // Both resets together at the minimum length, then the block comes back
    reset_both(200.0);
    wait_cycles(10);
    check_all_gains("after both resets");
    expect_read(REG_ID, 32'h464C_0000 + lanes);
    expect_read(REG_PILOT_LEVEL, 32'd512, 32'h7FF);
    expect_read(REG_STATUS, 32'h0, 32'h1);
    check_counters();
    for (int k = 0; k < lanes; k++)
      write_lane_ctrl(k, 1'b1, int'($urandom % 512));
    align_now();
    expect_read(REG_STATUS, 32'h1, 32'h1);
    for (int k = 0; k < lanes; k++)
      send_random_packet(k, 1, 6, 1);
    wait_stream_empty();
    wait_cycles(2 * CHIP_CYCLES + lanes);
    if (strobe_count == 0)
      fail("no chip strobe after the resets");
    check_free_pages();
    check_counters();
  endtask

  // ==========================================================================
  // mac: RPC deadline, window edges and gain commits
  // ==========================================================================

  // Gain writes are kept in order of their start
  function automatic void add_gain_write(ref longint starts[$], ref int lanes_of[$], input longint start, input int k);
    int n;
    n = starts.size();
    while (n > 0) begin
      if (starts[n - 1] <= start)
        break;
      n--;
    end
    starts.insert(n, start);
    lanes_of.insert(n, k);
  endfunction

  task automatic run_mac();
    longint last_slot;
    longint last_burst;
    int position;
    int covered[64];
    longint write_start[$];
    int write_lane[$];
    bit [15:0] first_value;
    bit [15:0] second_value;
    bit [31:0] data;
    bit error;
    int entry;

    last_slot = 2;
    void'($value$plusargs("slots=%d", last_slot));
    last_burst = 4 * last_slot + 4;
    watchdog_ns = 2.0e6 + clk_period * SLOT_CYCLES * (last_slot + 2);

    bring_up(1);
    align_now();

    // Words of slot 0 early in their windows, so every later burst has a history
    plan_burst_words(0, 3, 0);

    // Odd bursts: every lane at exactly its deadline. Even bursts: even lanes at
    // deadline - 1 and deadline + 1, or deadline + 1 alone; odd lanes early or none.
    for (longint b = 4; b <= last_burst + 1; b++)
      for (int k = 0; k < lanes; k++) begin
        longint d;
        d = model.lane[k].deadline(b);
        if (b % 2 == 1) begin
          void'(plan_rpc(d, k, random_word(), 1));
        end else if (k % 2 == 0) begin
          if ((b / 2) % 2 == 0)
            void'(plan_rpc(d - 1, k, random_word(), 1));
          void'(plan_rpc(d + 1, k, random_word(), 1));
        end else if ((k + b) % 3 != 0) begin
          void'(plan_rpc(model.lane[k].opening(b) + 1 + (b % 2), k, random_word(), 1));
        end
      end
    // Words for lanes that do not exist
    for (int n = 0; n < 6; n++)
      void'(plan_rpc(model.lane[0].opening(5) + 300 + n, lanes + (n % (16 - lanes)), random_word(), 1));

    // Gain writes: one per lane and burst, at chip positions that cover 0 to 63.
    // Lane 0 writes at chip 40 of burst 4 for the pending read-back case, sits
    // out burst 5 behind it, and makes up the missing positions later.
    foreach (covered[c])
      covered[c] = 0;
    covered[40] = 1;
    for (longint b = 4; b <= last_burst; b++)
      for (int k = 1; k < lanes; k++) begin
        position = int'((8 * (b - 4) + k) % 64);
        add_gain_write(write_start, write_lane, CHIP_CYCLES * (burst_first_chip(b) + position) + k + 2, k);
        covered[position]++;
      end
    begin
      longint b;
      b = 6;
      foreach (covered[c])
        if (covered[c] == 0 && b <= last_burst) begin
          add_gain_write(write_start, write_lane, CHIP_CYCLES * (burst_first_chip(b) + c) + 2, 0);
          covered[c]++;
          b++;
        end
    end
    foreach (covered[c])
      if (covered[c] == 0)
        note($sformatf("gain write at burst chip %0d not covered in this length", c));

    // Lane 0: pending write, read-back, and a second write that must wait
    fork
      begin
        longint m0;
        m0 = burst_first_chip(4);
        entry = 17;
        wait_g(CHIP_CYCLES * (m0 + 40) + 3);
        first_value = {model.gain_read(0, entry)[15:8], model.gain_read(0, entry)[7:0] ^ 8'h5A};
        write_gain(0, entry, first_value);
        apb_read(lane_address(0, GAIN_BASE + 16'(4 * entry)), data, error);
        if (error || data[15:0] != first_value)
          fail($sformatf("read of a pending gain gave %h (error %b), expected %h", data[15:0], error, first_value));
        second_value = {data[15:8] ^ 8'hC3, data[7:0]};
        write_gain(0, entry, second_value);
        if (g_now() < model.lane[0].opening(5))
          fail("second gain write completed before the first was committed");
        expect_read(lane_address(0, GAIN_BASE + 16'(4 * entry)), {16'h0, second_value}, 32'hFFFF);
      end
    join_none

    foreach (write_lane[n]) begin
      if (write_start[n] < g_now()) begin
        fail($sformatf("gain write for lane %0d at %0d could not start in time", write_lane[n], write_start[n]));
        continue;
      end
      wait_g(write_start[n]);
      write_gain(write_lane[n], int'($urandom % 64), 16'($urandom));
    end

    wait_g(CHIP_CYCLES * (burst_first_chip(last_burst) + 66));
    for (int k = 0; k < lanes; k++)
      expect_read(lane_address(k, GAIN_BASE + 16'(4 * 17)), {16'h0, model.gain_read(k, 17)}, 32'hFFFF);
    check_counters();
  endtask

  // ==========================================================================
  // store: interleaved large packets, 16-QAM under a heavy write
  // ==========================================================================

  task automatic run_store();
    beat_t first[$];
    beat_t second[$];
    int next_sent;

    watchdog_ns = 2.0e6 + clk_period * SLOT_CYCLES * 4.0;
    bring_up(1);
    align_now();
    plan_burst_words(0, 11, 30);

    // Lane 0: two 16-page packets on interlaces 1 and 2, beat by beat
    take_credits(0, 16);
    take_credits(0, 16);
    build_packet(first, 0, 1, 16, 0, 0, 1, 0, 128, 0);
    build_packet(second, 0, 2, 16, 1, 1, 1, 1, 128, 0);
    interleave(first, second);

    // Lane 1: 24 pages on interlace 1 against 8 on interlace 2; a second
    // 24-page header is held back by the scheduler
    take_credits(1, 24);
    take_credits(1, 8);
    build_packet(first, 1, 1, 24, 1, 2, 1, 2, 192, 0);
    build_packet(second, 1, 2, 8, 0, 0, 2, 3, 64, 0);
    interleave(first, second);
    fork
      begin
        send_packet(1, 3, 24, 0, 1, 1, 0, 100);
        next_sent = 1;
      end
    join_none

    // Lane 2: a full 8-page 16-QAM packet on interlace 1 for slot 1
    send_packet(2, 1, 8, 0, 2, 1, 0, 64);

    // Other lanes: ordinary traffic
    for (int k = 3; k < lanes; k++)
      for (int s = 1; s <= 2; s++)
        send_random_packet(k, s % 4, 6, 1);

    // While lane 2 sends 16-QAM, its 24-page packet for slot 2 is written at full rate
    wait_g(slot_start(1) + CHIP_CYCLES * 300);
    send_packet(2, 2, 24, 1, 2, 1, 1, 192);
    wait_g(slot_start(1) + CHIP_CYCLES * 1900);
    if (model.lane[2].waiting[2] == null)
      fail("lane 2 24-page packet was not taken");
    else if (!model.lane[2].waiting[2].complete)
      fail("lane 2 24-page packet was not complete before the cutoff");

    wait_g(slot_start(2) + CHIP_CYCLES * 420);
    if (next_sent)
      fail("lane 1 third header went out without credits");
    foreach (model.lane[k])
      if (k < 3 && model.lane[k].slot_packet(1) == null)
        fail($sformatf("lane %0d transmitted slot 1 idle", k));
    check_counters();
    check_free_pages();
  endtask

  task automatic interleave(ref beat_t first[$], ref beat_t second[$]);
    while (first.size() > 0 || second.size() > 0) begin
      if (first.size() > 0)
        stream_queue.push_back(first.pop_front());
      if (second.size() > 0)
        stream_queue.push_back(second.pop_front());
    end
  endtask

  // ==========================================================================
  // cutoff: last beats and terminates in each cycle around the cutoff
  // ==========================================================================

  task automatic run_cutoff();
    beat_t beats[$];
    int half_lanes;
    longint c;
    longint offset;
    int busy_lane;
    flm_packet first_packet[MAX_LANES];

    watchdog_ns = 2.0e6 + clk_period * SLOT_CYCLES * 8.0;
    bring_up(1);
    align_now();
    plan_burst_words(0, 31, 30);
    half_lanes = lanes / 2;

    // Slot 1 cutoff: each lane's last beat on interlace 1 lands at its own offset.
    // Three-slot packets, so terminates can meet them at the slot 5 cutoff.
    c = cutoff(1);
    for (int k = 0; k < lanes; k++) begin
      take_credits(k, 4);
      build_packet(beats, k, 1, 4, k % 2, int'($urandom % 3), 3, int'($urandom % 4), 20, 0);
      for (int n = 0; n < beats.size() - 1; n++)
        stream_queue.push_back(beats[n]);
      beats.delete();
    end
    wait_stream_empty();
    for (int k = 0; k < lanes; k++) begin
      offset = k - half_lanes;
      send_beat(k, 1, KIND_DATA, 1'b1, random_data(), at(c + offset));
    end
    wait_stream_empty();
    for (int k = 0; k < lanes; k++)
      first_packet[k] = model.lane[k].waiting[1];

    // Case A: lane 0 transmits in slot 1 and its interlace 2 packet ends a few
    // cycles before the slot 2 cutoff, while its reads run.
    busy_lane = 0;
    wait_g(slot_start(1) + CHIP_CYCLES * 100);
    for (int k = 0; k < lanes; k++)
      if (model.lane[k].slot_packet(1) != null) begin
        busy_lane = k;
        break;
      end
    take_credits(busy_lane, 6);
    build_packet(beats, busy_lane, 2, 6, 0, 1, 1, 0, 40, 0);
    for (int n = 0; n < beats.size() - 1; n++)
      stream_queue.push_back(beats[n]);
    beats.delete();
    send_beat(busy_lane, 2, KIND_DATA, 1'b1, random_data(), at(cutoff(2) - 3));

    // Waiting packets on interlace 1 for slot 5, sent early. Three-slot
    // packets on interlace 3 for slot 3, which terminates meet at the slot 7
    // cutoff, and packets on interlace 0 for slot 4.
    for (int k = 0; k < lanes; k++) begin
      send_random_packet(k, 1, 3, 1);
      send_packet(k, 3, 4, k % 2, int'($urandom % 3), 3, int'($urandom % 4), 1 + int'($urandom % 32));
      next_tag[k][3] = 1 - k % 2;
      send_random_packet(k, 0, 3, 1);
    end

    // Slot 2 decision: the Case A packet must start, and a new one on the same
    // interlace with enough credits must be taken.
    wait_g(decision(2, lanes - 1) + 200);
    if (model.lane[busy_lane].slot_packet(2) == null)
      fail($sformatf("case A packet on lane %0d was not taken before the slot 2 cutoff", busy_lane));
    else
      note($sformatf("case A: lane %0d last beat at slot 2 cutoff %0d", busy_lane,
                     model.lane[busy_lane].slot_packet(2).last_cycle - cutoff(2)));
    send_packet(busy_lane, 2, 4, 1, 0, 1, 0, 16);
    next_tag[busy_lane][2] = 0;
    for (int k = 0; k < lanes; k++)
      if (k != busy_lane)
        send_random_packet(k, 2, 3, 1);

    // Headers that meet the start of a waiting packet two cycles before the
    // decision point of slot 3 and three cycles before that of slot 4
    headers_at_decision(3, -2, 0);
    headers_at_decision(4, -3, 0);

    // Slot 5 cutoff: terminates at each offset. Lanes up to half_lanes started
    // in slot 1 and meet offsets around zero; the others find no packet.
    c = cutoff(5);
    wait_g(c - 500);
    for (int k = 0; k < lanes; k++) begin
      offset = k - half_lanes / 2;
      send_beat(k, 1, KIND_TERMINATE, 1'b0, {63'($urandom), 1'(k % 2)}, at(c + offset));
    end

    wait_g(slot_start(5) + CHIP_CYCLES * 500);
    for (int k = 0; k < lanes; k++) begin
      if (first_packet[k] == null)
        continue;
      if (first_packet[k].terminate_pending)
        note($sformatf("lane %0d: last beat at slot 1 cutoff %0d, terminate at slot 5 cutoff %0d",
                       k, first_packet[k].last_cycle - cutoff(1), first_packet[k].terminate_cycle - cutoff(5)));
      else
        note($sformatf("lane %0d: last beat at slot 1 cutoff %0d, no terminate taken",
                       k, first_packet[k].last_cycle - cutoff(1)));
    end
    check_credits_home();
    check_counters();
    check_free_pages();

    // The same at slot 6's decision point, from five cycles before it to two
    // after
    headers_at_decision(6, -5, 1);

    // Slot 7 cutoff: terminates for the interlace 3 packets at the same
    // offsets, and headers at slot 7's decision point, which find the slot 3
    // header waiting unless its packet was ended
    c = cutoff(7);
    wait_g(c - 500);
    for (int k = 0; k < lanes; k++) begin
      offset = k - half_lanes / 2;
      send_exact_beat(k, 3, KIND_TERMINATE, 1'b0, {63'($urandom), 1'(k % 2)}, c + offset);
    end
    headers_at_decision(7, -2, 1);

    wait_g(slot_start(7) + CHIP_CYCLES * 100);
    for (int k = 0; k < lanes; k++)
      if (model.lane[k].slot_packet(7) == null)
        note($sformatf("lane %0d: slot 7 idle", k));
      else if (model.lane[k].slot_packet(7).slots_sent > 1)
        note($sformatf("lane %0d: slot 7 sends the packet of slot 3", k));
      else
        note($sformatf("lane %0d: slot 7 sends the header of slot 3", k));
    check_credits_home();
    check_counters();
    check_free_pages();
  endtask

  // One-page headers for the interlace of a slot, lane k's taken at
  // first + k x step cycles from its decision point, with a clear path
  // before them and their data beats behind. A header handled before the
  // decision finds the interlace's packet still waiting and is dropped as
  // full.
  task automatic headers_at_decision(longint slot, int first, int step);
    int interlace;
    int tag;
    interlace = int'(slot % 4);
    wait_g(decision(slot, 0) - 2000);
    wait_stream_empty();
    for (int k = 0; k < lanes; k++) begin
      take_credits(k, 1);
      tag = next_tag[k][interlace];
      next_tag[k][interlace] = 1 - tag;
      send_exact_beat(k, interlace, KIND_HEADER, 1'b0, header_word(1, tag, int'($urandom % 3), 1, 0, 0),
                      decision(slot, k) + first + k * step);
    end
    for (int k = 0; k < lanes; k++)
      send_beat(k, interlace, KIND_DATA, 1'b1, random_data());
    wait_stream_empty();
    wait_cycles(4 * lanes + 40);
    check_counters();
    check_free_pages();
  endtask

  // For every lane transmitting on the interlace, a terminate with the wrong
  // tag, one that matches, and a repeat
  task automatic send_tag_terminates(int interlace);
    int tag;
    for (int k = 0; k < lanes; k++)
      if (model.lane[k].transmitting[interlace] != null) begin
        tag = model.lane[k].transmitting[interlace].tag;
        send_beat(k, interlace, KIND_TERMINATE, 1'b0, {63'h0, 1'(tag ^ 1)});
        send_beat(k, interlace, KIND_TERMINATE, 1'b0, {63'h0, 1'(tag)});
        send_beat(k, interlace, KIND_TERMINATE, 1'b0, {63'h0, 1'(tag)});
      end
  endtask

  // ==========================================================================
  // errors: beats that cannot be stored
  // ==========================================================================

  task automatic run_errors();
    watchdog_ns = 2.0e6 + clk_period * SLOT_CYCLES * 4.0;
    bring_up(1);
    align_now();
    plan_burst_words(0, 11, 30);

    // Normal traffic on every lane for slots 1 and 2, then a header on
    // interlace 0 with the other tag, which must leave interlace 1's alone
    for (int k = 0; k < lanes; k++)
      for (int s = 1; s <= 2; s++)
        send_random_packet(k, s % 4, 5, 2);
    wait_stream_empty();
    for (int k = 0; k < lanes; k++) begin
      next_tag[k][0] = 1 - model.lane[k].waiting[1].tag;
      send_random_packet(k, 0, 2, 1);
    end
    wait_stream_empty();

    // Bad lanes
    for (int k = lanes; k < 16; k++)
      send_beat(k, int'($urandom % 4), KIND_DATA, 1'b0, random_data());
    send_beat(15, 0, KIND_TERMINATE, 1'b0, random_data());

    // Extra header on a full interlace, and a header beyond the free pages
    send_packet(1, 1, 3, 0, 0, 1, 0, 4);
    credits[2] -= 30;
    send_beat(2, 3, KIND_HEADER, 1'b0, header_word(30, 0, 0, 1, 0, 0));

    // Malformed headers, their pages returned as sent
    credits[3] -= 40;
    send_beat(3, 3, KIND_HEADER, 1'b0, header_word(40, 0, 0, 1, 0, 0));
    send_beat(3, 3, KIND_HEADER, 1'b0, header_word(0, 0, 0, 1, 0, 0));
    credits[3] -= 2;
    send_beat(3, 3, KIND_HEADER, 1'b0, header_word(2, 0, 3, 1, 0, 0));
    credits[3] -= 2;
    send_beat(3, 3, KIND_HEADER, 1'b1, header_word(2, 0, 0, 1, 0, 0));

    // Reserved kind, and data with no packet being written
    send_beat(4, 0, 3, 1'b0, random_data());
    send_beat(4, 3, KIND_DATA, 1'b1, random_data());

    // Overlong packet: a one-page packet with nine data beats
    take_credits(5 % lanes, 1);
    send_beat(5 % lanes, 3, KIND_HEADER, 1'b0, header_word(1, 0, 0, 1, 0, 0));
    for (int d = 0; d < 9; d++)
      send_beat(5 % lanes, 3, KIND_DATA, d == 8, random_data());

    // Terminates with no packet in transmission
    send_beat(6, 1, KIND_TERMINATE, 1'b0, 64'h0);
    wait_stream_empty();

    // During slot 1: a terminate with the wrong tag, one that matches, and a repeat
    wait_g(slot_start(1) + 5000);
    send_tag_terminates(1);
    wait_stream_empty();
    wait_cycles(4 * lanes + 60);
    check_counters();
    check_free_pages();

    // The same on interlace 2 once slot 2 is decided
    wait_g(decision(2, lanes - 1) + 100);
    send_tag_terminates(2);
    wait_stream_empty();

    wait_g(slot_start(2) + CHIP_CYCLES * 2);
    check_credits_home();
    check_counters();
    check_free_pages();
  endtask

  // ==========================================================================
  // sync: off, on, and pulses away from the boundary
  // ==========================================================================

  task automatic run_sync();
    watchdog_ns = 2.0e6 + clk_period * SLOT_CYCLES * 2.5;
    bring_up(1);

    // No cb_sync yet: nothing is taken and nothing goes out
    send_random_packet(0, 1, 4, 1);
    rpc_plan_lane[cycle + 50] = 0;
    rpc_plan_data[cycle + 50] = random_word();
    wait_cycles(3000);
    if (beats_taken != 0)
      fail("a beat was taken before alignment");
    expect_read(REG_STATUS, 32'h0, 32'h1);
    if (strobe_count != 0)
      fail("chip strobe before alignment");

    // Lane 1 is switched off and on again with a new offset before its next
    // decision point, so it keeps its lock and its old offset. Lane 2 stays
    // off through the slot 1 decision point and relocks with a new offset.
    align_now();
    plan_burst_words(0, 11, 30);
    for (int k = 1; k < lanes; k++)
      for (int s = 1; s <= 2; s++)
        send_random_packet(k, s % 4, 4, 1);
    send_random_packet(0, 2, 4, 1);
    wait_g(20000);
    write_lane_ctrl(1, 1'b0, model.lane[1].offset_register);
    write_lane_ctrl(2, 1'b0, model.lane[2].offset_register);
    wait_g(40000);
    write_lane_ctrl(1, 1'b1, int'($urandom % 512));
    fork
      begin
        wait_g(slot_start(1) + 1000);
        write_lane_ctrl(2, 1'b1, int'($urandom % 512));
      end
    join_none

    // Pulses away from the PN period boundary, on slot and interlace edges too
    plan_sync(at(SLOT_CYCLES - 2));
    plan_sync(at(SLOT_CYCLES + 3));
    plan_sync(at(SLOT_CYCLES + 12345));
    plan_sync(at(SLOT_CYCLES + CHIP_CYCLES * 2047 + 82));

    // Lane 0 gets a new offset while enabled, which must not take effect
    wait_g(SLOT_CYCLES + CHIP_CYCLES * 700);
    write_lane_ctrl(0, 1'b1, (model.lane[0].offset_register + 7) % 512);

    wait_g(slot_start(2) + CHIP_CYCLES * 200);
    if (model.lane[2].slot_transmitted(1) || !model.lane[2].slot_transmitted(2))
      fail("lane 2 did not sit out slot 1 and come back in slot 2");
    expect_read(REG_STATUS, 32'h1, 32'h1);
    check_counters();
  endtask

  // ==========================================================================
  // registers: map, W1C counters, saturation, unmapped addresses
  // ==========================================================================

  task automatic run_registers();
    bit [31:0] data;
    bit error;
    longint clear_start;
    longint clear_end;
    longint stop_cycle;
    bit [15:0] unmapped[$];
    bit [15:0] unmapped_offsets[$];

    watchdog_ns = 4.0e6;
    for (int k = 0; k < MAX_LANES; k++)
      credits[k] = STORE_PAGES;
    reset_both(250.0);
    wait_cycles(10);
    read_lanes();

    // Reset values and the ID register, which needs no crossing
    apb_read(REG_ID, data, error);
    if (apb_wait_states > 1)
      fail($sformatf("ID took %0d wait states", apb_wait_states));
    expect_read(REG_STATUS, 32'h0, 32'h1);
    expect_read(REG_PILOT_LEVEL, 32'd512, 32'h7FF);
    for (int k = 0; k < lanes; k++) begin
      expect_read(lane_address(k, LANE_CTRL), 32'h0, 32'h01FF_0001);
      expect_read(lane_address(k, LANE_STATUS), 32'h0000_2000, 32'h0000_3F03);
    end
    check_counters();

    // Read and write
    write_pilot(2047);
    expect_read(REG_PILOT_LEVEL, 32'd2047, 32'h7FF);
    write_ok(REG_PILOT_LEVEL, 32'hFFFF_F801);
    expect_read(REG_PILOT_LEVEL, 32'd1, 32'h7FF);
    write_pilot(300);
    for (int k = 0; k < lanes; k++) begin
      write_lane_ctrl(k, 1'b1, int'($urandom % 512));
      expect_read(lane_address(k, LANE_CTRL), lane_ctrl_value[k], 32'h01FF_0001);
    end
    for (int k = 0; k < lanes; k++)
      for (int i = 0; i < 64; i += 9) begin
        write_gain(k, i, 16'($urandom));
        expect_read(lane_address(k, GAIN_BASE + 16'(4 * i)), {16'h0, model.gain_read(k, i)}, 32'hFFFF);
      end

    // Unmapped addresses: PSLVERR, zero, and no write anywhere
    unmapped = '{16'h0018, 16'h0100, 16'h0FFC, 16'h1014, 16'h10FC, 16'h2000 - 16'h0200 + 16'h0014,
                 16'h3000, 16'h8000, 16'hFFFC};
    unmapped.push_back(lane_address(lanes, LANE_CTRL));
    unmapped.push_back(lane_address(lanes, GAIN_BASE));
    unmapped_offsets = '{16'h0014, 16'h0080, 16'h00FC};
    foreach (unmapped[n]) begin
      apb_write(unmapped[n], 32'hFFFF_FFFF, error);
      if (!error)
        fail($sformatf("write to unmapped %h without PSLVERR", unmapped[n]));
      apb_read(unmapped[n], data, error);
      if (!error || data != 0)
        fail($sformatf("read of unmapped %h gave %h, PSLVERR %b", unmapped[n], data, error));
    end
    for (int k = 0; k < lanes; k++)
      expect_read(lane_address(k, LANE_CTRL), lane_ctrl_value[k], 32'h01FF_0001);
    expect_read(REG_PILOT_LEVEL, 32'd300, 32'h7FF);
    expect_read(lane_address(0, GAIN_BASE), {16'h0, model.gain_read(0, 0)}, 32'hFFFF);

    // Unmapped offsets of every lane, each followed at once by mapped
    // accesses to another lane and to a global register
    for (int k = 0; k < lanes; k++)
      foreach (unmapped_offsets[n]) begin
        apb_write(lane_address(k, unmapped_offsets[n]), 32'hFFFF_FFFF, error);
        if (!error)
          fail($sformatf("write to unmapped lane %0d offset %h without PSLVERR", k, unmapped_offsets[n]));
        expect_read(lane_address((k + 1) % lanes, LANE_CTRL), lane_ctrl_value[(k + 1) % lanes], 32'h01FF_0001);
        apb_read(lane_address(k, unmapped_offsets[n]), data, error);
        if (!error || data != 0)
          fail($sformatf("read of unmapped lane %0d offset %h gave %h, PSLVERR %b", k, unmapped_offsets[n], data, error));
        expect_read(REG_PILOT_LEVEL, 32'd300, 32'h7FF);
        expect_read(lane_address((k + lanes - 1) % lanes, DROP_COUNT), 32'(model.lane[(k + lanes - 1) % lanes].drop_count));
      end

    // Align, then raise every counter
    align_now();
    for (int k = lanes; k < 16; k++)
      send_beat(k, 0, KIND_DATA, 1'b0, random_data());
    for (int k = 0; k < lanes; k++) begin
      send_beat(k, 0, 3, 1'b0, random_data());
      send_beat(k, 1, KIND_DATA, 1'b1, random_data());
    end
    for (int k = 0; k < lanes; k++)
      void'(plan_rpc(model.lane[k].deadline(0) + 200 + k, k, random_word(), 1));
    for (int n = 0; n < 5; n++)
      void'(plan_rpc(3000 + n, lanes + n % (16 - lanes), random_word(), 1));
    plan_sync(at(5000));
    plan_sync(at(5003));
    wait_g(CHIP_CYCLES * 470);
    check_counters();

    // A write of any value clears
    write_ok(REG_SYNC_MISS, 32'h0);
    model.sync_miss = 0;
    write_ok(REG_BAD_LANE, 32'h1234_5678);
    model.bad_lane = 0;
    write_ok(REG_BAD_RPC, 32'hFFFF_FFFF);
    model.bad_rpc = 0;
    for (int k = 0; k < lanes; k++) begin
      write_ok(lane_address(k, DROP_COUNT), 32'h1);
      model.clear_lane_counter(k, DROP_COUNT);
      write_ok(lane_address(k, RPC_LATE), 32'h0);
      model.clear_lane_counter(k, RPC_LATE);
    end
    check_counters();

    // BAD_RPC in every cycle: saturation at 0xFFFF, then a clear while it counts
    begin
      longint first;
      first = g_now() + 20;
      for (longint g = first; g < first + 65600; g++)
        void'(plan_rpc(g, 15, random_word(), 1));
      wait_g(first + 65600 + 10);
      expect_read(REG_BAD_RPC, 32'hFFFF);
      model.bad_rpc = 0;

      first = g_now() + 20;
      for (longint g = first; g < first + 400; g++)
        void'(plan_rpc(g, 15, random_word(), 1));
      wait_g(first + 150);
      write_ok(REG_BAD_RPC, 32'h0);
      clear_start = apb_start_cycle;
      clear_end = apb_end_cycle;
      stop_cycle = at(first + 400);
      wait_g(first + 420);
      apb_read(REG_BAD_RPC, data, error);
      if (error || data > stop_cycle - clear_start || data < stop_cycle - clear_end - 1)
        fail($sformatf("BAD_RPC after a clear in a stream of words read %0d, expected %0d to %0d",
                       data, stop_cycle - clear_end - 1, stop_cycle - clear_start));
      write_ok(REG_BAD_RPC, 32'h0);
    end
    expect_read(REG_BAD_RPC, 32'h0);
    expect_read(REG_STATUS, 32'h1, 32'h1);
  endtask

  // ==========================================================================
  // period: a whole PN period, with pulses on and next to its boundary
  // ==========================================================================

  task automatic run_period();
    watchdog_ns = 2.0e6 + clk_period * (PN_CYCLES + SLOT_CYCLES);
    bring_up(1);
    align_now();
    plan_burst_words(0, 67, 30);

    // Four-slot packets keep every slot of the period busy
    for (int k = 0; k < lanes; k++)
      for (int s = 1; s <= 4; s++)
        send_packet(k, s % 4, 8, 0, int'($urandom % 3), 4, int'($urandom % 4), 1 + int'($urandom % 64));

    // One pulse a cycle early, then one on the boundary
    plan_sync(at(PN_CYCLES - 3));
    plan_sync(at(PN_CYCLES - 2));
    wait_g(PN_CYCLES + CHIP_CYCLES * 500);
    expect_read(REG_STATUS, 32'h1, 32'h1);
    check_counters();
  endtask

  // ==========================================================================
  // switch: lanes switched off, and on again after their decision point
  // ==========================================================================


  task automatic run_switch();
    int quiet;
    int chip;

    watchdog_ns = 2.0e6 + clk_period * SLOT_CYCLES * 3.5;
    bring_up(1);
    align_now();
    plan_burst_words(0, 15, 30);
    for (int k = 0; k < lanes; k++)
      for (int s = 1; s <= 3; s++)
        send_random_packet(k, s % 4, 4, 1);

    // Every lane is switched off in slot 1. Lane k comes back with a new
    // offset at its own chip of the 47 between its slot 2 decision point and
    // the slot end, and the last lane stays off.
    quiet = lanes - 1;
    wait_g(slot_start(1) + CHIP_CYCLES * 1000);
    for (int k = 0; k < lanes; k++)
      write_lane_ctrl(k, 1'b0, model.lane[k].offset_register);
    // Lane 0 gets a second offset before the slot end, where its lock starts.
    for (int k = 0; k < quiet; k++) begin
      chip = 1 + 45 * k / (quiet - 1);
      wait_g(decision(2, k) + CHIP_CYCLES * chip - 10);
      write_lane_ctrl(k, 1'b1, int'($urandom % 512));
      if (k == 1)
        write_lane_ctrl(0, 1'b1, (model.lane[0].offset_register + 100) % 512);
    end

    wait_g(slot_start(3) + CHIP_CYCLES * 700);
    for (int k = 0; k < lanes; k++)
      if (!model.lane[k].slot_transmitted(1) || model.lane[k].slot_transmitted(2)
          || model.lane[k].slot_transmitted(3) != (k < quiet))
        fail($sformatf("lane %0d transmitted slots 1 to 3 as %b%b%b", k, model.lane[k].slot_transmitted(1),
                       model.lane[k].slot_transmitted(2), model.lane[k].slot_transmitted(3)));
    for (int k = 0; k < lanes; k++)
      expect_read(lane_address(k, LANE_STATUS), (k < quiet) ? 32'h3 : 32'h0, 32'h3);
    check_counters();
  endtask

