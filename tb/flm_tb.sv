// ============================================================================
// flm_tb.sv
// Top-level self-checking testbench
// ============================================================================

`timescale 1ns/1ps

module flm_tb;

  import flm_model_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real clk_period  = 9.688;
  real pclk_period = 20.0;

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b1;
  logic presetn = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0) clk = 1'b1;
      #(clk_period / 2.0) clk = 1'b0;
    end
  end

  // pclk starts at an odd phase so the crossing sees every alignment
  initial begin
    #3.1;
    forever begin
      #(pclk_period / 2.0) pclk = 1'b1;
      #(pclk_period / 2.0) pclk = 1'b0;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         cb_tvalid = 1'b0;
  wire          cb_tready;
  logic [63:0]  cb_tdata  = '0;
  logic         cb_tlast  = 1'b0;
  logic [3:0]   cb_tdest  = '0;
  logic [1:0]   cb_tid    = '0;
  logic [1:0]   cb_tuser  = '0;
  wire          cb_credit_valid;
  wire  [3:0]   cb_credit_lane;
  wire  [5:0]   cb_credit_pages;
  logic         cb_sync   = 1'b0;
  logic         rpc_valid = 1'b0;
  logic [3:0]   rpc_lane  = '0;
  logic [127:0] rpc_data  = '0;
  logic         psel      = 1'b0;
  logic         penable   = 1'b0;
  logic         pwrite    = 1'b0;
  logic [15:0]  paddr     = '0;
  logic [31:0]  pwdata    = '0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  wire  [24*MAX_LANES-1:0] chip_data;
  wire          chip_strobe;
  logic [159:0] samp_in   = '0;
  wire  [159:0] samp_out;
  wire  [7:0]   scan_out;

  flm dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .cb_tvalid       (cb_tvalid),
    .cb_tready       (cb_tready),
    .cb_tdata        (cb_tdata),
    .cb_tlast        (cb_tlast),
    .cb_tdest        (cb_tdest),
    .cb_tid          (cb_tid),
    .cb_tuser        (cb_tuser),
    .cb_credit_valid (cb_credit_valid),
    .cb_credit_lane  (cb_credit_lane),
    .cb_credit_pages (cb_credit_pages),
    .cb_sync         (cb_sync),
    .rpc_valid       (rpc_valid),
    .rpc_lane        (rpc_lane),
    .rpc_data        (rpc_data),
    .pclk            (pclk),
    .presetn         (presetn),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .chip_data       (chip_data),
    .chip_strobe     (chip_strobe),
    .samp_in         (samp_in),
    .samp_out        (samp_out),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  localparam int     MAX_ERRORS  = 20;
  localparam longint NO_CYCLE    = -64'sd1;

  // Register map
  localparam bit [15:0] REG_ID          = 16'h0000;
  localparam bit [15:0] REG_STATUS      = 16'h0004;
  localparam bit [15:0] REG_SYNC_MISS   = 16'h0008;
  localparam bit [15:0] REG_BAD_LANE    = 16'h000C;
  localparam bit [15:0] REG_BAD_RPC     = 16'h0010;
  localparam bit [15:0] REG_PILOT_LEVEL = 16'h0014;
  localparam bit [15:0] LANE_CTRL       = 16'h0000;
  localparam bit [15:0] LANE_STATUS     = 16'h0004;
  localparam bit [15:0] DROP_COUNT      = 16'h0008;
  localparam bit [15:0] RPC_LATE        = 16'h000C;
  localparam bit [15:0] RPC_MISS        = 16'h0010;
  localparam bit [15:0] GAIN_BASE       = 16'h0100;

  typedef struct packed {
    bit [63:0] not_before;
    bit [3:0]  lane;
    bit [1:0]  interlace;
    bit [1:0]  kind;
    bit        last;
    bit [63:0] data;
    bit        exact;
  } beat_t;

  string   test_name;
  int      lanes = 0;
  flm_model model;
  int      errors = 0;
  longint  cycle = -1;
  bit      reset_seen = 0;
  bit      core_in_reset = 1;
  int      core_reset_cycles;

  // time base as the bench sees it
  bit      aligned = 0;
  longint  gbase = 0;
  longint  align_pending = NO_CYCLE;

  // stream driver
  beat_t   stream_queue[$];
  bit      stream_busy = 0;
  beat_t   stream_beat;
  int      credits[MAX_LANES];
  longint  beats_taken;

  // RPC and sync plans, keyed by bench cycle
  int         rpc_plan_lane[longint];
  bit [127:0] rpc_plan_data[longint];
  bit         sync_plan[longint];

  // chip monitor
  int      expected_i[MAX_LANES];
  int      expected_q[MAX_LANES];
  longint  strobe_count;
  longint  last_strobe;
  longint  strobe_interval;
  bit      strobe_interval_bad;

  // pass-through
  bit [159:0] samp_history[3];
  int         samp_driven = 0;

  // register expectations
  bit [31:0] lane_ctrl_value[MAX_LANES];
  bit [31:0] pilot_value;

  // APB
  bit      apb_busy = 0;
  bit      apb_aborted = 0;
  longint  apb_start_cycle;
  longint  apb_end_cycle;
  realtime apb_end_time;
  int      apb_wait_states;
  localparam int APB_HANG_LIMIT = 40000;
  int      apb_wait_limit = APB_HANG_LIMIT;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("[%0t] cycle %0d G %0d: %s", $time, cycle, g_now(), text);
  endfunction

  function automatic longint g_now();
    return aligned ? cycle - gbase : NO_CYCLE;
  endfunction

  function automatic void note(string text);
    $display("[%0t] cycle %0d G %0d: %s", $time, cycle, g_now(), text);
  endfunction

  // The verdict is printed a little after a falling clock edge, where no
  // memory model prints in the same time step.
  bit stop_requested = 0;

  function automatic void finish_run();
    stop_requested = 1;
  endfunction

  initial begin
    int total;
    wait (stop_requested);
    @(negedge clk);
    #(0.1);
    total = errors + model.errors + model.ambiguous;
    if (total == 0) begin
      $display("run %s: %0d cycles, %0d beats, %0d strobes", test_name, cycle, beats_taken, strobe_count);
      $display("BENCH PASS");
    end else begin
      $display("run %s: %0d bench errors, %0d model mismatches, %0d ambiguous cases",
               test_name, errors, model.errors, model.ambiguous);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog, set by each run in simulated nanoseconds
  real watchdog_ns = 20.0e6;

  initial
    forever begin
      #(100000.0);
      if ($realtime > watchdog_ns) begin
        fail("watchdog expired");
        finish_run();
      end
    end

  // ==========================================================================
  // Time arithmetic
  // ==========================================================================

  function automatic longint slot_start(longint slot);
    return SLOT_CYCLES * slot;
  endfunction

  function automatic longint cutoff(longint slot);
    return CHIP_CYCLES * (SLOT_CHIPS * (slot - 1) + CUTOFF_CHIP);
  endfunction

  function automatic longint decision(longint slot, int k);
    return CHIP_CYCLES * (SLOT_CHIPS * (slot - 1) + DECISION_CHIP) + k;
  endfunction

  // Bench cycle of global cycle g
  function automatic longint at(longint g);
    return gbase + g;
  endfunction

  task automatic wait_cycles(longint n);
    longint target;
    target = cycle + n;
    while (cycle < target)
      @(posedge clk);
  endtask

  task automatic wait_g(longint g);
    while (!aligned || cycle - gbase < g)
      @(posedge clk);
  endtask

  function automatic bit [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic bit [63:0] random_data();
    return {$urandom, $urandom};
  endfunction

  // ==========================================================================
  // Core-clock driver and monitor
  // ==========================================================================

  // Every posedge closes cycle "cycle": its inputs and outputs are resolved
  // against the model, then the inputs of the next cycle are set with
  // nonblocking assignments. This must be a static always block, which reads
  // the outputs before the edge; a process resumed by @(posedge) reads them
  // after it.
  always @(posedge clk) begin
    cycle++;
    core_tick();
  end

  realtime reset_fall_time = -1.0;
  bit      skip_outputs;

  always @(negedge rst_n)
    reset_fall_time = $realtime;

  task automatic core_tick();
    bit taken;
    longint g;
    longint next;

    if (model == null)
      return;

    // Outputs are judged only from the edge after one at which the core
    // reset was already low, and a reset that falls in the same time step
    // as this edge has not yet cleared the outputs read here.
    skip_outputs = !reset_seen || (!rst_n && reset_fall_time == $realtime);
    if (!rst_n) begin
      if (!core_in_reset || !reset_seen)
        core_reset_applied();
      reset_seen = 1;
      core_in_reset = 1;
      core_reset_cycles = 0;
    end else if (core_in_reset) begin
      core_reset_cycles++;
      if (core_reset_cycles >= 3)
        core_in_reset = 0;
    end

    if (align_pending != NO_CYCLE && cycle == align_pending) begin
      aligned = 1;
      gbase = cycle;
      align_pending = NO_CYCLE;
      model.align();
    end
    g = g_now();

    // coded-bit beat of this cycle
    taken = stream_busy && cb_tready === 1'b1;
    if (!skip_outputs && cb_tready !== 1'b0 && (core_in_reset || !aligned))
      fail($sformatf("cb_tready is %b while the core is in reset or unaligned", cb_tready));
    if (taken) begin
      stream_busy = 0;
      beats_taken++;
      if (stream_beat.exact && cycle != longint'(stream_beat.not_before))
        fail($sformatf("beat for lane %0d taken in cycle %0d, planned for %0d", stream_beat.lane, cycle,
                       longint'(stream_beat.not_before)));
      model.beat(g, int'(stream_beat.lane), int'(stream_beat.interlace), int'(stream_beat.kind),
                 stream_beat.last, stream_beat.data);
    end

    // RPC word and cb_sync of this cycle
    if (rpc_valid && rst_n && !core_in_reset)
      model.rpc_word(g, int'(rpc_lane), rpc_data);
    if (cb_sync && rst_n && !core_in_reset) begin
      if (aligned)
        model.sync_pulse(g);
      else if (align_pending == NO_CYCLE)
        align_pending = cycle + 2;
    end

    // pass-through, which has no reset
    if (samp_driven >= 3 && samp_out !== samp_history[2])
      fail($sformatf("samp_out %h, expected samp_in of two cycles before %h", samp_out, samp_history[2]));

    if (aligned)
      model.cycle(g);
    if (!skip_outputs) begin
      chip_monitor(g);
      credit_monitor(g);
    end
    if (errors + model.errors + model.ambiguous > 200) begin
      $display("too many errors, run stopped");
      finish_run();
    end

    // inputs of the next cycle
    next = cycle + 1;
    if (!rst_n) begin
      stream_busy = 0;
    end else if (!stream_busy && stream_queue.size() > 0 && stream_queue[0].not_before <= next) begin
      stream_beat = stream_queue.pop_front();
      stream_busy = 1;
    end
    cb_tvalid <= stream_busy;
    if (stream_busy) begin
      cb_tdata <= stream_beat.data;
      cb_tlast <= stream_beat.last;
      cb_tdest <= stream_beat.lane;
      cb_tid   <= stream_beat.interlace;
      cb_tuser <= stream_beat.kind;
    end

    if (rpc_plan_lane.exists(next)) begin
      rpc_valid <= 1'b1;
      rpc_lane  <= 4'(rpc_plan_lane[next]);
      rpc_data  <= rpc_plan_data[next];
      rpc_plan_lane.delete(next);
      rpc_plan_data.delete(next);
    end else begin
      rpc_valid <= 1'b0;
    end

    cb_sync <= sync_plan.exists(next);
    if (sync_plan.exists(next))
      sync_plan.delete(next);

    samp_history[2] = samp_history[1];
    samp_history[1] = samp_history[0];
    samp_history[0] = {$urandom, $urandom, $urandom, $urandom, $urandom};
    samp_in <= samp_history[0];
    if (samp_driven < 3)
      samp_driven++;
  endtask

  // The scheduler restarts with full credits and the bench forgets its plans
  task automatic core_reset_applied();
    model.reset();
    model.lanes = lanes;
    aligned = 0;
    align_pending = NO_CYCLE;
    stream_queue.delete();
    stream_busy = 0;
    rpc_plan_lane.delete();
    rpc_plan_data.delete();
    sync_plan.delete();
    last_strobe = NO_CYCLE;
    for (int k = 0; k < MAX_LANES; k++) begin
      credits[k] = STORE_PAGES;
      lane_ctrl_value[k] = 0;
    end
    pilot_value = 512;
  endtask

  // --------------------------------------------------------------------------
  // Chip output, every lane in every cycle
  // --------------------------------------------------------------------------

  task automatic chip_monitor(longint g);
    bit strobe_expected;
    longint t;
    int observed_i;
    int observed_q;

    for (int k = 0; k < lanes; k++) begin
      if (!aligned || core_in_reset) begin
        expected_i[k] = 0;
        expected_q[k] = 0;
      end else begin
        t = g - k - 1;
        if (t >= CHIP_CYCLES && t % CHIP_CYCLES == 0)
          model.chip(k, t / CHIP_CYCLES - 1, expected_i[k], expected_q[k]);
      end
      observed_i = int'($signed(chip_data[24 * k +: 12]));
      observed_q = int'($signed(chip_data[24 * k + 12 +: 12]));
      if ($isunknown(chip_data[24 * k +: 24]) || observed_i != expected_i[k] || observed_q != expected_q[k])
        fail($sformatf("lane %0d chip %0d: expected (%0d, %0d), observed (%0d, %0d)%s",
                       k, aligned ? (g - k - 1) / CHIP_CYCLES - 1 : -1, expected_i[k], expected_q[k],
                       observed_i, observed_q, $isunknown(chip_data[24 * k +: 24]) ? " unknown" : ""));
    end

    strobe_expected = aligned && !core_in_reset && g >= CHIP_CYCLES + lanes && (g - lanes) % CHIP_CYCLES == 0;
    if (chip_strobe !== strobe_expected)
      fail($sformatf("chip_strobe %b, expected %b", chip_strobe, strobe_expected));
    if (chip_strobe === 1'b1) begin
      if (last_strobe != NO_CYCLE) begin
        if (strobe_interval != 0 && cycle - last_strobe != strobe_interval)
          strobe_interval_bad = 1;
        strobe_interval = cycle - last_strobe;
      end
      last_strobe = cycle;
      strobe_count++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Credit returns
  // --------------------------------------------------------------------------

  task automatic credit_monitor(longint g);
    int k;
    int pages;
    if (cb_credit_valid === 1'b1) begin
      k = int'(cb_credit_lane);
      pages = int'(cb_credit_pages);
      if (core_in_reset)
        fail("credit return during core reset");
      else if (pages < 1 || pages > 32)
        fail($sformatf("credit return of %0d pages for lane %0d", pages, k));
      else begin
        model.credit_return(g, k, pages);
        if (k < MAX_LANES) begin
          credits[k] += pages;
          if (credits[k] > STORE_PAGES)
            fail($sformatf("lane %0d credits rose to %0d", k, credits[k]));
        end
      end
    end else if (cb_credit_valid !== 1'b0) begin
      fail($sformatf("cb_credit_valid is %b", cb_credit_valid));
    end
    if (aligned)
      model.credit_check(g);
  endtask

  // ==========================================================================
  // APB master
  // ==========================================================================

  // The APB master is an always block for the same reason as the core tick.
  // Tasks hand it one access at a time.
  typedef enum {APB_IDLE, APB_SETUP, APB_ACCESS} apb_state_t;

  apb_state_t apb_state = APB_IDLE;
  bit         apb_request = 0;
  bit         apb_done = 0;
  bit         apb_request_write;
  bit [15:0]  apb_request_address;
  bit [31:0]  apb_request_data;
  logic [31:0] apb_result_data;
  bit         apb_result_error;
  bit         apb_unknown_allowed = 0;

  always @(posedge pclk) begin
    case (apb_state)
      APB_IDLE:
        if (apb_request) begin
          apb_request = 0;
          psel <= 1'b1;
          penable <= 1'b0;
          pwrite <= apb_request_write;
          paddr <= apb_request_address;
          pwdata <= apb_request_write ? apb_request_data : 32'h0;
          apb_start_cycle = cycle;
          apb_wait_states = -1;
          apb_aborted = 0;
          apb_state = APB_SETUP;
        end
      APB_SETUP: begin
        penable <= 1'b1;
        apb_state = APB_ACCESS;
      end
      default: begin
        apb_wait_states++;
        if (!presetn || pready === 1'b1) begin
          apb_aborted = !presetn;
          if (presetn && ($isunknown(pslverr) || (!apb_request_write && pslverr === 1'b0 && $isunknown(prdata)
                                                  && !apb_unknown_allowed)))
            fail($sformatf("APB access to %h ended with pslverr %b and prdata %h", paddr, pslverr, prdata));
          apb_result_data = prdata;
          apb_result_error = pslverr;
          apb_end_cycle = cycle;
          apb_end_time = $realtime;
          psel <= 1'b0;
          penable <= 1'b0;
          apb_done = 1;
          apb_state = APB_IDLE;
        end else if (pready !== 1'b0) begin
          fail($sformatf("pready is %b", pready));
        end else if (apb_wait_states > apb_wait_limit) begin
          fail($sformatf("APB access to %h still waiting after %0d pclk cycles", paddr, apb_wait_states));
          finish_run();
        end
      end
    endcase
  end

  task automatic apb_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1;
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = wdata;
    apb_done = 0;
    apb_request = 1;
    while (!apb_done)
      @(posedge pclk);
    rdata = apb_result_data;
    error = apb_result_error;
    apb_busy = 0;
  endtask

  task automatic apb_write(input bit [15:0] address, input bit [31:0] data, output bit error);
    bit [31:0] unused;
    apb_access(1'b1, address, data, unused, error);
  endtask

  task automatic apb_read(input bit [15:0] address, output logic [31:0] data, output bit error);
    apb_access(1'b0, address, 32'h0, data, error);
  endtask

  task automatic write_ok(input bit [15:0] address, input bit [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error)
      fail($sformatf("write of %h to %h ended with PSLVERR", data, address));
  endtask

  task automatic expect_read(input bit [15:0] address, input bit [31:0] expected, input bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error)
      fail($sformatf("read of %h ended with PSLVERR", address));
    else if ((data & mask) != (expected & mask))
      fail($sformatf("read of %h gave %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  function automatic bit [15:0] lane_address(int k, bit [15:0] offset);
    return 16'h1000 + 16'(16'h200 * k) + offset;
  endfunction

  // Configuration writes that the model follows

  task automatic write_lane_ctrl(int k, bit enable, int offset);
    bit [31:0] value;
    longint g_start;
    value = {7'b0, 9'(offset), 15'b0, enable};
    write_ok(lane_address(k, LANE_CTRL), value);
    g_start = aligned ? apb_start_cycle - gbase : NO_CYCLE;
    model.lane_control(k, value, g_start, g_now());
    lane_ctrl_value[k] = value;
  endtask

  task automatic write_gain(int k, int entry, bit [15:0] value);
    longint g_start;
    write_ok(lane_address(k, GAIN_BASE + 16'(4 * entry)), {16'h0, value});
    g_start = aligned ? apb_start_cycle - gbase : NO_CYCLE;
    model.gain_write(k, entry, value, g_start, g_now());
  endtask

  task automatic write_pilot(int level);
    write_ok(REG_PILOT_LEVEL, 32'(level));
    model.pilot_level = level;
    pilot_value = 32'(level);
  endtask

  // ==========================================================================
  // Coded-bit scheduler
  // ==========================================================================

  function automatic bit [63:0] header_word(int pages, int tag, int modulation, int slots, int preamble_code, int mac_index);
    bit [63:0] word;
    word = {$urandom, $urandom};
    word[5:0] = 6'(pages);
    word[6] = 1'(tag);
    word[8:7] = 2'(modulation);
    word[12:9] = 4'(slots - 1);
    word[14:13] = 2'(preamble_code);
    word[20:15] = 6'(mac_index);
    return word;
  endfunction

  function automatic beat_t make_beat(int k, int interlace, int kind, bit last, bit [63:0] data, longint not_before);
    beat_t beat;
    beat.not_before = 64'(not_before);
    beat.lane = 4'(k);
    beat.interlace = 2'(interlace);
    beat.kind = 2'(kind);
    beat.last = last;
    beat.data = data;
    beat.exact = 1'b0;
    return beat;
  endfunction

  // Build a packet's beats without queueing them
  function automatic void build_packet(ref beat_t beats[$], input int k, input int interlace, input int pages,
                                       input int tag, input int modulation, input int slots,
                                       input int preamble_code, input int data_beats, input longint not_before);
    beats.push_back(make_beat(k, interlace, KIND_HEADER, 1'b0,
                              header_word(pages, tag, modulation, slots, preamble_code, $urandom % 64), not_before));
    for (int d = 0; d < data_beats; d++)
      beats.push_back(make_beat(k, interlace, KIND_DATA, d == data_beats - 1, random_data(), not_before));
  endfunction

  // The scheduler sends a header only when it holds credits for every page
  task automatic take_credits(int k, int pages);
    while (credits[k] < pages)
      @(posedge clk);
    credits[k] -= pages;
  endtask

  task automatic send_packet(int k, int interlace, int pages, int tag, int modulation, int slots,
                             int preamble_code, int data_beats, longint not_before = 0);
    beat_t beats[$];
    take_credits(k, pages);
    build_packet(beats, k, interlace, pages, tag, modulation, slots, preamble_code, data_beats, not_before);
    foreach (beats[n])
      stream_queue.push_back(beats[n]);
  endtask

  task automatic send_beat(int k, int interlace, int kind, bit last, bit [63:0] data, longint not_before = 0);
    stream_queue.push_back(make_beat(k, interlace, kind, last, data, not_before));
  endtask

  // A beat that must be taken exactly in global cycle g
  task automatic send_exact_beat(int k, int interlace, int kind, bit last, bit [63:0] data, longint g);
    beat_t beat;
    beat = make_beat(k, interlace, kind, last, data, at(g));
    beat.exact = 1'b1;
    stream_queue.push_back(beat);
  endtask

  task automatic wait_stream_empty();
    while (stream_queue.size() > 0 || stream_busy)
      @(posedge clk);
  endtask

  // ==========================================================================
  // RPC and sync planning
  // ==========================================================================

  // Plan a word in global cycle g, or in the nearest free cycle no later than
  // the deadline when g is taken.
  function automatic bit plan_rpc(longint g, int k, bit [127:0] data, bit exact = 0);
    longint c;
    c = at(g);
    while (rpc_plan_lane.exists(c)) begin
      if (exact)
        return 0;
      c--;
    end
    rpc_plan_lane[c] = k;
    rpc_plan_data[c] = data;
    return 1;
  endfunction

  function automatic void plan_burst_words(longint first_burst, longint last_burst, int deadline_share);
    longint open_g;
    longint close_g;
    longint g;
    for (longint b = first_burst; b <= last_burst; b++)
      for (int k = 0; k < lanes; k++) begin
        open_g = model.lane[k].opening(b);
        close_g = model.lane[k].deadline(b);
        if (int'($urandom % 100) < deadline_share)
          g = close_g;
        else
          g = open_g + 8 + longint'($urandom % 1000) * (close_g - open_g - 200) / 1000;
        if (!plan_rpc(g, k, random_word(), 1))
          void'(plan_rpc(g - 40, k, random_word()));
      end
  endfunction

  task automatic plan_sync(longint bench_cycle);
    sync_plan[bench_cycle] = 1;
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================

  task automatic reset_both(real length_ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  task automatic read_lanes();
    bit [31:0] id;
    bit error;
    apb_read(REG_ID, id, error);
    if (error || id[31:16] != 16'h464C || id[15:0] < 8 || id[15:0] > 14) begin
      fail($sformatf("ID register read %h, error %b", id, error));
      finish_run();
      forever
        @(posedge clk);
    end
    lanes = int'(id[15:0]);
    model.lanes = lanes;
    note($sformatf("LANES = %0d", lanes));
  endtask

  // Every gain of every lane before alignment. The workload run writes a
  // fixed scrambled pattern and every other run its complement, so each bit
  // of every entry is checked at 0 and at 1.
  function automatic bit [15:0] gain_pattern(int k, int i);
    bit [15:0] value;
    value = 16'((k * 64 + i + 1) * 16'h9E37);
    value = value ^ (value >> 7) ^ 16'(16'hA5C3 * (i + 3));
    return (test_name == "workload") ? value : ~value;
  endfunction

  task automatic write_all_gains();
    for (int k = 0; k < lanes; k++)
      for (int i = 0; i < 64; i++)
        write_gain(k, i, gain_pattern(k, i));
  endtask

  // The gain tables have no reset, so after power-up every entry reads as
  // its flip-flops started, unknown in four states. The model takes each
  // known value. One entry of each lane keeps it and goes into the MAC
  // chips, and every other entry, or one that reads unknown, is written.
  function automatic int kept_entry(int k);
    return (5 + 9 * k) % 64;
  endfunction

  task automatic write_gains_over_start();
    logic [31:0] data;
    bit error;
    int nonzero;
    int unknown;
    nonzero = 0;
    unknown = 0;
    for (int k = 0; k < lanes; k++)
      for (int i = 0; i < 64; i++) begin
        apb_unknown_allowed = 1;
        apb_read(lane_address(k, GAIN_BASE + 16'(4 * i)), data, error);
        apb_unknown_allowed = 0;
        if (error)
          fail($sformatf("power-up read of lane %0d gain %0d ended with PSLVERR", k, i));
        else if (data[31:16] !== 16'h0)
          fail($sformatf("power-up read of lane %0d gain %0d gave %h", k, i, data));
        if ($isunknown(data[15:0]))
          unknown++;
        else if (data[15:0] != 16'h0)
          nonzero++;
        if (i == kept_entry(k) && !$isunknown(data[15:0]))
          model.set_gain(k, i, data[15:0]);
        else
          write_gain(k, i, gain_pattern(k, i));
      end
    note($sformatf("gain entries after power-up: %0d nonzero, %0d unknown, of %0d", nonzero, unknown, 64 * lanes));
  endtask

  // Every entry against the model, when no write is pending
  task automatic check_all_gains(string when);
    logic [31:0] data;
    bit error;
    int wrong;
    wrong = 0;
    for (int k = 0; k < lanes; k++)
      for (int i = 0; i < 64; i++) begin
        apb_read(lane_address(k, GAIN_BASE + 16'(4 * i)), data, error);
        if (error || data !== {16'h0, model.gain_read(k, i)}) begin
          wrong++;
          fail($sformatf("lane %0d gain %0d %s read %h (error %b), expected %h", k, i, when, data, error,
                         model.gain_read(k, i)));
        end
      end
    if (wrong == 0)
      note($sformatf("all %0d gain entries held %s", 64 * lanes, when));
  endtask

  task automatic bring_up(bit enable_all, bit keep_start = 0);
    for (int k = 0; k < MAX_LANES; k++) begin
      credits[k] = STORE_PAGES;
      lane_ctrl_value[k] = 0;
    end
    pilot_value = 512;
    reset_both(250.0);
    wait_cycles(10);
    read_lanes();
    if (keep_start)
      write_gains_over_start();
    else
      write_all_gains();
    write_pilot(256 + int'($urandom % 1500));
    if (enable_all)
      for (int k = 0; k < lanes; k++)
        write_lane_ctrl(k, 1'b1, int'($urandom % 512));
  endtask

  task automatic align_now();
    plan_sync(cycle + 20);
    wait_cycles(25);
    if (!aligned)
      fail("time base did not align");
  endtask

  // Close a run: wait for credits and read the counters
  task automatic check_counters();
    expect_read(REG_SYNC_MISS, 32'(model.sync_miss));
    expect_read(REG_BAD_LANE, 32'(model.bad_lane));
    expect_read(REG_BAD_RPC, 32'(model.bad_rpc));
    for (int k = 0; k < lanes; k++) begin
      expect_read(lane_address(k, DROP_COUNT), 32'(model.lane[k].drop_count));
      expect_read(lane_address(k, RPC_LATE), 32'(model.lane[k].rpc_late));
      expect_read(lane_address(k, RPC_MISS), 32'(model.lane[k].rpc_miss));
    end
  endtask

  task automatic check_free_pages();
    for (int k = 0; k < lanes; k++)
      expect_read(lane_address(k, LANE_STATUS), {18'b0, 6'(model.lane[k].free_pages), 8'b0}, 32'h0000_3F00);
  endtask

  task automatic check_credits_home();
    wait_cycles(4 * lanes + 40);
    for (int k = 0; k < lanes; k++)
      if (model.lane[k].credits_returned != model.lane[k].credits_freed)
        fail($sformatf("lane %0d returned %0d of %0d freed pages", k,
                       model.lane[k].credits_returned, model.lane[k].credits_freed));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  `include "flm_tb_runs.svh"

  initial begin
    errors = 0;
    aligned = 0;
    gbase = 0;
    align_pending = NO_CYCLE;
    stream_busy = 0;
    reset_seen = 0;
    core_in_reset = 1;
    strobe_count = 0;
    last_strobe = NO_CYCLE;
    strobe_interval = 0;
    strobe_interval_bad = 0;
    beats_taken = 0;
    samp_driven = 0;
    apb_busy = 0;
    lanes = 0;
    model = new(MAX_LANES);
    model.lanes = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    run_selected();
    finish_run();
  end

endmodule
