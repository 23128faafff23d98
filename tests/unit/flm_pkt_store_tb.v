// ============================================================================
// flm_pkt_store_tb.v
// Unit testbench of the packet store
// ============================================================================

`timescale 1ns / 1ps

module flm_pkt_store_tb;

  // Chips are shortened to 8 cycles. The store looks only at phase 0, and
  // its read sequencer needs far fewer cycles than a Walsh period.
  localparam PHASES = 8;
  localparam NONE   = -1;

  reg         clk = 1'b0;
  reg         rst_n = 1'b0;
  reg  [3:0]  slot = 4'd0;
  reg  [10:0] chip = 11'd0;
  reg  [6:0]  phase = 7'd0;
  reg         epoch = 1'b0;
  reg         go = 1'b1;
  integer     cycle = 0;

  reg         beat_valid = 1'b0;
  reg  [1:0]  beat_interlace = 2'd0;
  reg  [1:0]  beat_kind = 2'd0;
  reg         beat_last = 1'b0;
  reg  [63:0] beat_data = 64'd0;

  wire        wr_ready;
  wire        credit_valid;
  wire [6:0]  credit_pages;
  wire        drop_pulse;
  wire [5:0]  free_pages;
  wire [1:0]  per_kind;
  wire [1:0]  per_mod;
  wire [63:0] per_bits;
  wire [5:0]  per_mac_index;
  wire [1:0]  per_quarter;

  wire [11:0] take_chip = chip + 12'd16;
  wire        take_field = take_chip < 400 || (take_chip >= 624 && take_chip < 1424) || take_chip >= 1648;
  wire        per_take = rst_n && phase == 0 && take_chip[3:0] == 4'd0 && take_field;

  always #5 clk = !clk;

  flm_pkt_store u_dut (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .lt_aligned (rst_n), .lt_slot (slot), .lt_chip (chip), .lt_phase (phase), .lt_epoch (epoch),
    .lane_go (go),
    .beat_valid (beat_valid), .beat_interlace (beat_interlace), .beat_kind (beat_kind),
    .beat_last (beat_last), .beat_data (beat_data), .beat_epoch (epoch),
    .wr_ready (wr_ready), .credit_valid (credit_valid), .credit_pages (credit_pages),
    .drop_pulse (drop_pulse), .free_pages (free_pages),
    .per_take (per_take), .per_kind (per_kind), .per_mod (per_mod), .per_bits (per_bits),
    .per_mac_index (per_mac_index), .per_quarter (per_quarter)
  );

  // ==========================================================================
  // Time base
  // ==========================================================================

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      if (chip == 2000 && phase == 0) begin
        epoch <= !epoch;
      end
      if (phase == PHASES - 1) begin
        phase <= 0;
        chip  <= chip + 1;
        if (chip == 2047) begin
          slot <= slot + 1;
        end
      end else begin
        phase <= phase + 1;
      end
    end
  end

  // ==========================================================================
  // Packet model
  // ==========================================================================

  reg  [63:0] bits_of  [0:16*256-1];
  integer     pages_of [0:15];
  integer     mod_of   [0:15];
  integer     slots_of [0:15];
  integer     pre_of   [0:15];
  integer     mac_of   [0:15];
  integer     tag_of   [0:15];
  integer     beats_of [0:15];
  integer     done_at  [0:15];
  integer     pos_of   [0:15];

  integer     waiting  [0:3];
  integer     sending  [0:3];
  integer     left     [0:3];
  integer     stop_at  [0:3];
  integer     slot_pkt [0:15];
  integer     slot_new [0:15];

  integer     credits_seen = 0;
  integer     credits_due = 0;
  integer     drops_seen = 0;
  integer     drops_due = 0;
  integer     errors = 0;
  integer     collisions = 0;
  integer     takes_checked = 0;
  integer     data_checked = 0;
  integer     k;

  // decision point of slot n
  integer     n;
  integer     i;
  always @(posedge clk) begin
    if (rst_n && chip == 2001 && phase == 0) begin
      n = (slot + 1) % 16;
      i = n % 4;
      slot_pkt[n] = NONE;
    end
    if (rst_n && chip == 2001 && phase == 0 && go) begin
      if (sending[i] != NONE && (left[i] == 0 || stop_at[i] <= cycle - PHASES)) begin
        credits_due = credits_due + pages_of[sending[i]];
        sending[i]  = NONE;
      end
      slot_new[n] = 0;
      if (sending[i] == NONE && waiting[i] != NONE && done_at[waiting[i]] <= cycle - PHASES) begin
        sending[i]  = waiting[i];
        waiting[i]  = NONE;
        left[i]     = slots_of[sending[i]];
        stop_at[i]  = 32'h7FFFFFFF;
        slot_new[n] = 1;
      end else if (sending[i] != NONE) begin
        left[i] = left[i] - 1;
      end
      slot_pkt[n] = sending[i];
    end
  end

  // expected descriptor of each take
  integer     take_slot;
  integer     period;
  integer     p;
  integer     width;
  integer     x;
  reg  [63:0] expect_bits;
  always @(posedge clk) begin
    if (per_take) begin
      if (take_chip == 2048) begin
        take_slot = (slot + 1) % 16;
        period    = 0;
      end else begin
        take_slot = slot;
        period    = take_chip < 400 ? take_chip / 16 : (take_chip < 1424 ? take_chip / 16 - 14 : take_chip / 16 - 28);
      end
      p = slot_pkt[take_slot];
      takes_checked = takes_checked + 1;
      if (p == NONE) begin
        if (per_kind != 0) begin
          $display("ERROR cycle %0d: period %0d of slot %0d should be idle, kind %0d", cycle, period, take_slot, per_kind);
          errors = errors + 1;
        end
      end else if (slot_new[take_slot] && period < 4 * pre_of[p] + (pre_of[p] == 3 ? 4 : 0)) begin
        if (per_kind != 2 || per_quarter != period % 4 || per_mac_index != mac_of[p]) begin
          $display("ERROR cycle %0d: preamble period %0d of packet %0d, kind %0d quarter %0d", cycle, period, p, per_kind, per_quarter);
          errors = errors + 1;
        end
      end else begin
        width = 32 + 16 * mod_of[p];
        expect_bits = 64'd0;
        for (x = 0; x < width; x = x + 1) begin
          expect_bits[x] = bits_of[256 * p + (pos_of[p] + x) % (64 * beats_of[p]) / 64][(pos_of[p] + x) % 64];
        end
        pos_of[p] = (pos_of[p] + width) % (64 * beats_of[p]);
        data_checked = data_checked + 1;
        if (per_kind != 1 || per_mod != mod_of[p] || (per_bits & ~(~64'd0 << width)) != expect_bits) begin
          $display("ERROR cycle %0d: data period %0d of packet %0d, kind %0d bits %h expected %h", cycle, period, p, per_kind, per_bits, expect_bits);
          errors = errors + 1;
        end
      end
    end
    if (rst_n && ^{wr_ready, credit_valid, credit_pages, drop_pulse, free_pages, per_kind, per_mod, per_bits, per_mac_index, per_quarter} === 1'bx) begin
      $display("ERROR cycle %0d: unknown output", cycle);
      errors = errors + 1;
    end
    if (credit_valid) begin
      credits_seen = credits_seen + credit_pages;
    end
    if (u_dut.read_request && (u_dut.head_state != 0 || u_dut.data_accept)) begin
      collisions = collisions + 1;
    end
    if (drop_pulse) begin
      drops_seen = drops_seen + 1;
    end
  end

  // ==========================================================================
  // Beat driver
  // ==========================================================================

  // A beat goes in the cycle after one with wr_ready high.
  integer put_cycle;
  task put;
    input [1:0]  interlace;
    input [1:0]  kind;
    input        last;
    input [63:0] data;
    begin
      @(negedge clk);
      while (!wr_ready) begin
        @(negedge clk);
      end
      @(posedge clk);
      #1;
      beat_valid     = 1'b1;
      beat_interlace = interlace;
      beat_kind      = kind;
      beat_last      = last;
      beat_data      = data;
      @(negedge clk);
      put_cycle      = cycle;
      @(posedge clk);
      #1;
      beat_valid     = 1'b0;
    end
  endtask

  // wait until the next beat would be taken in cycle target
  task wait_for_cycle;
    input integer target;
    begin
      while (cycle < target - 1) begin
        @(posedge clk);
        #1;
      end
    end
  endtask

  integer b;
  task define;
    input integer id;
    input integer pages;
    input integer mod;
    input integer slots;
    input integer pre;
    input integer mac;
    input integer tag;
    input integer beats;
    begin
      pages_of[id] = pages;
      mod_of[id]   = mod;
      slots_of[id] = slots;
      pre_of[id]   = pre;
      mac_of[id]   = mac;
      tag_of[id]   = tag;
      beats_of[id] = beats;
      done_at[id]  = 32'h7FFFFFFF;
      pos_of[id]   = 0;
      for (b = 0; b < 256; b = b + 1) begin
        bits_of[256 * id + b] = {$random, $random};
      end
    end
  endtask

  task header;
    input integer id;
    input integer interlace;
    input integer accepted;
    begin
      put(interlace, 2'd1, 1'b0, {43'd0, mac_of[id][5:0], pre_of[id][1:0], slots_of[id][3:0], mod_of[id][1:0], tag_of[id][0], pages_of[id][5:0]});
      if (accepted) begin
        waiting[interlace] = id;
      end else begin
        drops_due = drops_due + 1;
        credits_due = credits_due + pages_of[id];
      end
    end
  endtask

  task data;
    input integer id;
    input integer interlace;
    input integer d;
    begin
      put(interlace, 2'd0, d == beats_of[id] - 1, bits_of[256 * id + d]);
      if (d == beats_of[id] - 1) begin
        done_at[id] = put_cycle;
      end
    end
  endtask

  // cutoff of the first slot of interlace il after the current cycle
  function integer next_cutoff;
    input integer il;
    integer s;
    begin
      s = (slot + 1) % 4 == il ? 1 : ((il - slot - 1) % 4 + 4) % 4 + 1;
      next_cutoff = cycle - (chip * PHASES + phase) + (s - 1) * 2048 * PHASES + 2000 * PHASES;
      if (next_cutoff <= cycle + 400 * PHASES) begin
        next_cutoff = next_cutoff + 4 * 2048 * PHASES;
      end
    end
  endfunction

  // ==========================================================================
  // Scenario
  // ==========================================================================

  integer d;
  integer t;
  integer round;
  integer base;
  initial begin
    for (k = 0; k < 4; k = k + 1) begin
      waiting[k] = NONE;
      sending[k] = NONE;
      left[k]    = 0;
      stop_at[k] = 32'h7FFFFFFF;
    end
    for (k = 0; k < 16; k = k + 1) begin
      slot_pkt[k] = NONE;
      slot_new[k] = 0;
    end
    // id, pages, mod, slots - 1, preamble, MAC index, tag, beats
    define(0, 2, 1, 1, 1, 5, 0, 13);
    define(1, 1, 0, 0, 0, 9, 1, 6);
    define(2, 3, 2, 15, 2, 17, 1, 21);
    define(3, 1, 2, 2, 3, 40, 0, 8);
    define(4, 4, 1, 0, 0, 3, 0, 30);
    define(5, 1, 0, 0, 0, 1, 1, 8);
    define(6, 4, 1, 15, 0, 7, 1, 29);

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (100) @(posedge clk);

    // two packets written side by side
    header(0, 1, 1);
    header(1, 2, 1);
    for (d = 0; d < 13; d = d + 1) begin
      data(0, 1, d);
      if (d < 6) begin
        data(1, 2, d);
      end
    end

    // full interlace, orphan data beat, reserved kind
    header(4, 1, 0);
    put(2'd3, 2'd0, 1'b1, 64'd0);
    drops_due = drops_due + 1;
    put(2'd0, 2'd3, 1'b0, 64'd0);
    drops_due = drops_due + 1;

    // last beat in the cutoff cycle starts in that slot
    header(2, 3, 1);
    for (d = 0; d < 20; d = d + 1) begin
      data(2, 3, d);
    end
    t = next_cutoff(3);
    wait_for_cycle(t);
    data(2, 3, 20);
    if (done_at[2] != t) begin
      $display("ERROR last beat of packet 2 at %0d, cutoff %0d", done_at[2], t);
      errors = errors + 1;
    end

    // last beat one cycle after the cutoff waits four slots
    header(3, 0, 1);
    for (d = 0; d < 7; d = d + 1) begin
      data(3, 0, d);
    end
    t = next_cutoff(0);
    wait_for_cycle(t + 1);
    data(3, 0, 7);

    // an overlong packet loses its last beat, which still completes it
    header(5, 2, 1);
    for (d = 0; d < 8; d = d + 1) begin
      put(2'd2, 2'd0, 1'b0, bits_of[256 * 5 + d]);
    end
    put(2'd2, 2'd0, 1'b1, 64'd0);
    done_at[5] = put_cycle;
    drops_due = drops_due + 1;

    // a lane switched off for one slot holds its packets
    t = next_cutoff(3);
    wait_for_cycle(t);
    go = 1'b0;
    wait_for_cycle(t + PHASES + 2);
    go = 1'b1;

    // terminate one cycle after a cutoff, then one in a cutoff
    t = next_cutoff(3);
    wait_for_cycle(t + 1);
    put(2'd3, 2'd2, 1'b0, 64'd1);
    stop_at[3] = put_cycle;
    repeat (200) @(posedge clk);
    put(2'd3, 2'd2, 1'b0, 64'd1);

    // terminate for a packet that has ended
    t = next_cutoff(3);
    wait_for_cycle(t + 2 * 2048 * PHASES);
    put(2'd3, 2'd2, 1'b0, 64'd1);
    drops_due = drops_due + 1;

    // writes across a take meet the reads, then a terminate in a cutoff
    while (sending[1] != NONE) begin
      @(posedge clk);
    end
    while (chip % 16 != 15 || phase != 4) begin
      @(posedge clk);
      #1;
    end
    header(6, 1, 1);
    for (d = 0; d < 29; d = d + 1) begin
      data(6, 1, d);
    end
    while (sending[1] != 6) begin
      @(posedge clk);
    end
    t = next_cutoff(1);
    wait_for_cycle(t);
    put(2'd1, 2'd2, 1'b0, 64'd1);
    stop_at[1] = put_cycle;
    if (put_cycle != t) begin
      $display("ERROR terminate at %0d, cutoff %0d", put_cycle, t);
      errors = errors + 1;
    end

    // rounds of 4-page packets written side by side while others are sent,
    // so that reads meet writes and pages come back from the free list
    for (round = 0; round < 6; round = round + 1) begin
      while (waiting[0] != NONE || waiting[1] != NONE || waiting[3] != NONE) begin
        @(posedge clk);
      end
      repeat (round) @(posedge clk);
      base = 8 + 4 * (round % 2);
      for (k = 0; k < 4; k = k + 1) begin
        define(base + k, 4, (k + round) % 3, k % 2, 0, k, round % 2, 25 + 2 * k);
      end
      header(base, 0, 1);
      header(base + 1, 1, 1);
      header(base + 3, 3, 1);
      // packet 5 has left interlace 2, so only round 0's header is taken there
      header(base + 2, 2, round == 0);
      for (d = 0; d < 31; d = d + 1) begin
        for (k = 0; k < 4; k = k + 1) begin
          if (k != 2 && d < beats_of[base + k]) begin
            data(base + k, k, d);
          end
        end
      end
    end

    // drain and check
    while (sending[0] != NONE || sending[1] != NONE || sending[2] != NONE || sending[3] != NONE || waiting[0] != NONE || waiting[1] != NONE) begin
      @(posedge clk);
    end
    repeat (2 * 2048 * PHASES) @(posedge clk);
    if (credits_seen != credits_due) begin
      $display("ERROR credits %0d, expected %0d", credits_seen, credits_due);
      errors = errors + 1;
    end
    if (drops_seen != drops_due) begin
      $display("ERROR drops %0d, expected %0d", drops_seen, drops_due);
      errors = errors + 1;
    end
    // packet 10 of round 0 waits on interlace 2 without data
    if (free_pages != 32 - pages_of[10]) begin
      $display("ERROR free pages %0d", free_pages);
      errors = errors + 1;
    end
    $display("%0d takes, %0d data periods, %0d credits, %0d drops, %0d reads over writes", takes_checked, data_checked, credits_seen, drops_seen, collisions);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
