// ============================================================================
// flm_model.sv
// Reference model of the forward-link slot builder
// ============================================================================

package flm_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int     MAX_LANES     = 14;
  localparam int     CHIP_CYCLES   = 84;
  localparam int     SLOT_CHIPS    = 2048;
  localparam int     PN_LENGTH     = 32768;
  localparam longint SLOT_CYCLES   = 172032;
  localparam longint PN_CYCLES     = 2752512;
  localparam int     STORE_PAGES   = 32;
  localparam int     LOCK_CYCLES   = 33000;
  localparam int     DECISION_CHIP = 2001;
  localparam int     CUTOFF_CHIP   = 2000;
  localparam int     COUNTER_MAX   = 16'hFFFF;

  // Beat kinds
  localparam int KIND_DATA      = 0;
  localparam int KIND_HEADER    = 1;
  localparam int KIND_TERMINATE = 2;

  function automatic int burst_offset(int position);
    case (position)
      0:       return 400;
      1:       return 560;
      2:       return 1424;
      default: return 1584;
    endcase
  endfunction

  function automatic longint burst_first_chip(longint burst);
    return SLOT_CHIPS * (burst / 4) + burst_offset(int'(burst % 4));
  endfunction

  function automatic int parity6(int value);
    return $countones(value & 63) & 1;
  endfunction

  function automatic int saturate12(int value);
    if (value > 2047)
      return 2047;
    if (value < -2048)
      return -2048;
    return value;
  endfunction

  // ==========================================================================
  // Packet
  // ==========================================================================

  class flm_packet;
    int         interlace;
    int         pages;
    int         tag;
    int         modulation;
    int         slots;
    int         preamble;
    int         mac_index;
    bit [63:0]  beats[$];
    bit         complete;
    longint     last_cycle;
    int         slots_sent;
    longint     stream_pos;
    bit         terminate_pending;
    longint     terminate_cycle;

    function int coded_bit(longint position);
      longint length;
      longint p;
      int word;
      int index;
      bit [63:0] data;
      length = 64 * beats.size();
      p = position % length;
      word = int'(p / 64);
      index = int'(p % 64);
      data = beats[word];
      return int'(data[index]);
    endfunction

    function int bits_per_symbol();
      return modulation + 2;
    endfunction
  endclass

  class flm_slot_record;
    bit        transmitted;
    flm_packet packet;
    longint    stream_pos;
    int        preamble;
    int        offset;
  endclass

  class flm_beat;
    longint    g;
    longint    due;
    int        interlace;
    int        kind;
    bit        last;
    bit [63:0] data;
  endclass

  // ==========================================================================
  // Lane
  // ==========================================================================

  class flm_lane_model;
    int     index;

    // control and PN lock
    bit     enable;
    int     offset_register;
    int     offset_used;
    bit     locking;
    longint lock_start;

    // packet store
    int             free_pages;
    flm_packet      transmitting[4];
    flm_packet      waiting[4];
    flm_slot_record slots[longint];
    flm_beat        held_beats[$];

    // credits
    longint    credit_due[$];
    int        credit_pages[$];
    longint    credits_freed;
    longint    credits_returned;
    longint    credits_owed;

    // RPC and gains
    bit [127:0]      window_word[longint];
    bit [127:0]      burst_word[longint];
    bit [1023:0]     burst_gains[longint];
    bit [127:0]      last_word;
    longint          next_deadline_burst;
    longint          next_opening_burst;
    bit [15:0]       gains[64];
    bit              pending_valid;
    int              pending_entry;
    bit [15:0]       pending_value;
    longint          pending_commit;
    longint          last_commit;

    // counters
    int drop_count;
    int rpc_late;
    int rpc_miss;

    function new(int index);
      this.index = index;
      foreach (gains[i])
        gains[i] = 16'h0;
      reset();
    endfunction

    function void reset();
      enable = 0;
      offset_register = 0;
      offset_used = 0;
      locking = 0;
      lock_start = 0;
      free_pages = STORE_PAGES;
      for (int i = 0; i < 4; i++) begin
        transmitting[i] = null;
        waiting[i] = null;
      end
      slots.delete();
      held_beats.delete();
      credit_due.delete();
      credit_pages.delete();
      credits_freed = 0;
      credits_returned = 0;
      credits_owed = 0;
      window_word.delete();
      burst_word.delete();
      burst_gains.delete();
      last_word = '0;
      next_deadline_burst = 0;
      next_opening_burst = 0;
      pending_valid = 0;
      last_commit = -1;
      drop_count = 0;
      rpc_late = 0;
      rpc_miss = 0;
    endfunction

    function longint opening(longint burst);
      if (burst == 0)
        return 0;
      return CHIP_CYCLES * (burst_first_chip(burst - 1) + 64) + index;
    endfunction

    function longint deadline(longint burst);
      return CHIP_CYCLES * burst_first_chip(burst) + 79 + index;
    endfunction

    function longint decision_point(longint slot);
      return CHIP_CYCLES * (SLOT_CHIPS * (slot - 1) + DECISION_CHIP) + index;
    endfunction

    function bit slot_transmitted(longint slot);
      if (!slots.exists(slot))
        return 0;
      return slots[slot].transmitted;
    endfunction

    function flm_packet slot_packet(longint slot);
      if (!slots.exists(slot))
        return null;
      return slots[slot].packet;
    endfunction

    function bit [1023:0] gain_vector();
      bit [1023:0] vector;
      for (int i = 0; i < 64; i++)
        vector[16 * i +: 16] = gains[i];
      return vector;
    endfunction
  endclass

  // ==========================================================================
  // Block
  // ==========================================================================

  class flm_model;
    int  lanes;
    bit  aligned;
    int  pilot_level;
    int  sync_miss;
    int  bad_lane;
    int  bad_rpc;
    int  errors;
    int  ambiguous;

    bit  pn_i[PN_LENGTH];
    bit  pn_q[PN_LENGTH];

    flm_lane_model lane[MAX_LANES];

    function new(int lanes);
      this.lanes = lanes;
      for (int k = 0; k < MAX_LANES; k++)
        lane[k] = new(k);
      build_pn();
      errors = 0;
      ambiguous = 0;
      reset();
    endfunction

    // Core reset, gain table kept
    function void reset();
      flm_lane_model ln;
      aligned = 0;
      pilot_level = 512;
      sync_miss = 0;
      bad_lane = 0;
      bad_rpc = 0;
      for (int k = 0; k < MAX_LANES; k++) begin
        ln = lane[k];
        ln.reset();
      end
    endfunction

    function void complain(string text);
      $display("MODEL MISMATCH %s", text);
      errors++;
    endfunction

    function void note_ambiguous(string text);
      $display("MODEL AMBIGUOUS %s", text);
      ambiguous++;
    endfunction

    // ------------------------------------------------------------------------
    // PN reference sequences
    // ------------------------------------------------------------------------

    function void build_pn();
      bit x[];
      bit y[];
      int start_i;
      int start_q;
      x = new[2 * PN_LENGTH + 32];
      y = new[2 * PN_LENGTH + 32];
      for (int n = 0; n < 15; n++) begin
        x[n] = (n == 0);
        y[n] = (n == 0);
      end
      for (int n = 15; n < x.size(); n++) begin
        x[n] = x[n-15] ^ x[n-10] ^ x[n-8] ^ x[n-7] ^ x[n-6] ^ x[n-2];
        y[n] = y[n-15] ^ y[n-12] ^ y[n-11] ^ y[n-10] ^ y[n-9] ^ y[n-5] ^ y[n-4] ^ y[n-3];
      end
      start_i = find_zero_run(x);
      start_q = find_zero_run(y);
      for (int t = 0; t < PN_LENGTH; t++) begin
        pn_i[t] = (t < PN_LENGTH - 15) ? x[start_i + t] : 1'b0;
        pn_q[t] = (t < PN_LENGTH - 15) ? y[start_q + t] : 1'b0;
      end
    endfunction

    // Index of the first bit after the run of 14 zeros
    function int find_zero_run(bit bits[]);
      int run;
      run = 0;
      for (int n = 0; n < bits.size(); n++) begin
        if (bits[n] == 0) begin
          run++;
        end else begin
          if (run == 14)
            return n;
          run = 0;
        end
      end
      complain("no zero run in PN recursion");
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Time base
    // ------------------------------------------------------------------------

    function void align();
      flm_lane_model ln;
      aligned = 1;
      for (int k = 0; k < lanes; k++) begin
        ln = lane[k];
        if (ln.enable) begin
          ln.locking = 1;
          ln.lock_start = 0;
          ln.offset_used = ln.offset_register;
        end
      end
    endfunction

    // cb_sync in global cycle g (only called while aligned)
    function void sync_pulse(longint g);
      if ((g % PN_CYCLES) != PN_CYCLES - 2)
        sync_miss = bump(sync_miss);
    endfunction

    function int bump(int counter);
      return (counter >= COUNTER_MAX) ? COUNTER_MAX : counter + 1;
    endfunction

    // ------------------------------------------------------------------------
    // Configuration, called with the APB start and end in global cycles
    // ------------------------------------------------------------------------

    function void lane_control(int k, bit [31:0] value, longint g_start, longint g_end);
      bit new_enable;
      flm_lane_model ln;
      ln = lane[k];
      new_enable = value[0];
      check_decision_free(k, g_start, g_end, "LANE_CTRL write");
      ln.offset_register = int'(value[24:16]);
      // A lane switched off keeps its lock, and its offset, until its next
      // decision point. Switched on again before that, it never relocks.
      // Switched on in the chips after that point while its slot is still
      // on air, it starts locking at the slot end with the offset it then
      // holds.
      if (new_enable && !ln.enable && aligned && !ln.locking) begin
        ln.locking = 1;
        ln.lock_start = finishing_slot_end(k, g_end);
        ln.offset_used = ln.offset_register;
      end else if (new_enable && ln.locking && g_end < ln.lock_start) begin
        ln.offset_used = ln.offset_register;
      end
      ln.enable = new_enable;
    endfunction

    // End of the slot that lane k still transmits after its decision point
    // in cycle g, or g itself
    function longint finishing_slot_end(int k, longint g);
      longint slot;
      slot = (g - k) / SLOT_CYCLES;
      if (g < k || (g - k) % SLOT_CYCLES < CHIP_CYCLES * DECISION_CHIP || !lane[k].slot_transmitted(slot))
        return g;
      return SLOT_CYCLES * (slot + 1) + k;
    endfunction

    function void check_decision_free(int k, longint g_start, longint g_end, string what);
      longint slot;
      flm_lane_model ln;
      ln = lane[k];
      if (!aligned)
        return;
      slot = (g_start - ln.decision_point(1)) / SLOT_CYCLES + 1;
      if (g_start < ln.decision_point(1))
        slot = 1;
      if (ln.decision_point(slot) < g_start)
        slot++;
      if (ln.decision_point(slot) <= g_end)
        note_ambiguous($sformatf("%s on lane %0d spans the decision point of slot %0d", what, k, slot));
    endfunction

    function longint first_opening_after(int k, longint g);
      longint burst;
      flm_lane_model ln;
      ln = lane[k];
      burst = 0;
      if (g >= 0)
        burst = (g / (CHIP_CYCLES * SLOT_CHIPS)) * 4;
      if (burst > 0)
        burst = burst - 1;
      while (ln.opening(burst) <= g)
        burst++;
      return burst;
    endfunction

    // A gain write is acknowledged once it sits in the pending register, at some
    // cycle between the start of the access and its end. It then waits for the
    // first window opening after that cycle.
    function void gain_write(int k, int entry, bit [15:0] value, longint g_start, longint g_end);
      longint earliest;
      longint burst_early;
      longint burst_late;
      flm_lane_model ln;
      ln = lane[k];
      if (!aligned) begin
        ln.gains[entry] = value;
        ln.pending_valid = 0;
        return;
      end
      // A commit during this access means the write waited behind it
      earliest = g_start;
      if (ln.pending_valid && ln.pending_commit >= g_start)
        earliest = ln.pending_commit;
      if (ln.last_commit >= g_start)
        earliest = ln.last_commit;
      if (ln.pending_valid && ln.pending_commit > g_end)
        complain($sformatf("lane %0d took a second gain write at %0d before committing the first at %0d",
                           k, g_end, ln.pending_commit));
      burst_early = first_opening_after(k, earliest);
      burst_late = first_opening_after(k, g_end);
      if (burst_early != burst_late)
        note_ambiguous($sformatf("gain write on lane %0d from %0d to %0d spans a window opening", k, g_start, g_end));
      ln.pending_valid = 1;
      ln.pending_entry = entry;
      ln.pending_value = value;
      ln.pending_commit = ln.opening(burst_late);
    endfunction

    // Bench updates after a read-back
    function void set_gain(int k, int entry, bit [15:0] value);
      flm_lane_model ln;
      ln = lane[k];
      ln.gains[entry] = value;
    endfunction

    function void set_offset_register(int k, int offset);
      flm_lane_model ln;
      ln = lane[k];
      ln.offset_register = offset;
    endfunction

    // Offsets of DROP_COUNT, RPC_LATE and RPC_MISS
    function void clear_lane_counter(int k, int offset);
      flm_lane_model ln;
      ln = lane[k];
      case (offset)
        8:       ln.drop_count = 0;
        12:      ln.rpc_late = 0;
        default: ln.rpc_miss = 0;
      endcase
    endfunction

    function bit [15:0] gain_read(int k, int entry);
      flm_lane_model ln;
      ln = lane[k];
      if (ln.pending_valid && ln.pending_entry == entry)
        return ln.pending_value;
      return ln.gains[entry];
    endfunction

    // ------------------------------------------------------------------------
    // RPC port
    // ------------------------------------------------------------------------

    function void rpc_word(longint g, int k, bit [127:0] data);
      longint burst;
      flm_lane_model ln;
      ln = lane[k];
      if (!aligned)
        return;
      if (k >= lanes) begin
        bad_rpc = bump(bad_rpc);
        return;
      end
      burst = ln.next_deadline_burst;
      if (g >= ln.opening(burst) && g <= ln.deadline(burst))
        ln.window_word[burst] = data;
      else
        ln.rpc_late = bump(ln.rpc_late);
    endfunction

    // ------------------------------------------------------------------------
    // Coded-bit port
    // ------------------------------------------------------------------------

    // The store handles a beat three cycles after the port takes it at the
    // earliest and acts on a decision one cycle after the decision point, so
    // beats taken from two cycles before a decision point to its own cycle
    // are held and handled after the decision. An earlier beat is handled
    // before it only when no other beat holds it up on the way, and the runs
    // keep the path clear where that matters.
    function void beat(longint g, int k, int interlace, int kind, bit last, bit [63:0] data);
      flm_beat held;
      flm_lane_model ln;
      if (k >= lanes) begin
        bad_lane = bump(bad_lane);
        return;
      end
      ln = lane[k];
      for (longint d = g; d <= g + 2; d++)
        if (d >= ln.decision_point(1) && (d - ln.decision_point(1)) % SLOT_CYCLES == 0) begin
          held = new();
          held.g = g;
          held.due = d;
          held.interlace = interlace;
          held.kind = kind;
          held.last = last;
          held.data = data;
          ln.held_beats.push_back(held);
          return;
        end
      store_beat(g, k, interlace, kind, last, data);
    endfunction

    function void release_beats(int k);
      flm_beat held;
      flm_lane_model ln;
      ln = lane[k];
      while (ln.held_beats.size() > 0) begin
        held = ln.held_beats.pop_front();
        store_beat(held.g, k, held.interlace, held.kind, held.last, held.data);
      end
    endfunction

    function void store_beat(longint g, int k, int interlace, int kind, bit last, bit [63:0] data);
      flm_packet packet;
      int pages;
      flm_lane_model ln;
      ln = lane[k];

      case (kind)
        KIND_HEADER: begin
          pages = int'(data[5:0]);
          if (pages == 0 || pages > 32 || data[8:7] == 3 || last
              || ln.waiting[interlace] != null || ln.free_pages < pages) begin
            drop(k);
            if (pages > 0)
              free(k, pages, g + 4 * lanes + 16 + 20);
            return;
          end
          packet = new();
          packet.interlace = interlace;
          packet.pages = pages;
          packet.tag = int'(data[6]);
          packet.modulation = int'(data[8:7]);
          packet.slots = int'(data[12:9]) + 1;
          case (data[14:13])
            0: packet.preamble = 0;
            1: packet.preamble = 64;
            2: packet.preamble = 128;
            default: packet.preamble = 256;
          endcase
          packet.mac_index = int'(data[20:15]);
          packet.complete = 0;
          packet.slots_sent = 0;
          packet.stream_pos = 0;
          packet.terminate_pending = 0;
          ln.free_pages -= pages;
          ln.waiting[interlace] = packet;
        end

        KIND_DATA: begin
          // A dropped last beat still completes its packet
          packet = ln.waiting[interlace];
          if (!writable(packet)) begin
            drop(k);
            if (last && packet != null)
              if (!packet.complete) begin
                packet.complete = 1;
                packet.last_cycle = g;
              end
            return;
          end
          packet.beats.push_back(data);
          if (last) begin
            packet.complete = 1;
            packet.last_cycle = g;
          end
        end

        KIND_TERMINATE: begin
          packet = ln.transmitting[interlace];
          if (!tag_matches(packet, int'(data[0]))) begin
            drop(k);
            return;
          end
          if (!packet.terminate_pending) begin
            packet.terminate_pending = 1;
            packet.terminate_cycle = g;
          end
        end

        default:
          drop(k);
      endcase
    endfunction

    // Written out in full: a null handle must never be dereferenced, and the
    // simulator may evaluate both sides of a logical operator.
    function bit writable(flm_packet packet);
      if (packet == null)
        return 0;
      if (packet.complete)
        return 0;
      return packet.beats.size() < 8 * packet.pages;
    endfunction

    function bit tag_matches(flm_packet packet, int tag);
      if (packet == null)
        return 0;
      return packet.tag == tag;
    endfunction

    function void drop(int k);
      flm_lane_model ln;
      ln = lane[k];
      ln.drop_count = bump(ln.drop_count);
    endfunction

    // Frees are kept in order of their due cycle
    function void free(int k, int pages, longint due);
      flm_lane_model ln;
      int n;
      ln = lane[k];
      n = ln.credit_due.size();
      while (n > 0) begin
        if (ln.credit_due[n - 1] <= due)
          break;
        n--;
      end
      ln.credit_due.insert(n, due);
      ln.credit_pages.insert(n, pages);
      ln.credits_freed += pages;
    endfunction

    // Returned pages must never run ahead of freed ones, and must catch up by
    // each free's due cycle.
    function void credit_return(longint g, int k, int pages);
      flm_lane_model ln;
      ln = lane[k];
      if (k >= lanes) begin
        complain($sformatf("credit return for lane %0d at %0d", k, g));
        return;
      end
      ln.credits_returned += pages;
      if (ln.credits_returned > ln.credits_freed)
        complain($sformatf("lane %0d has returned %0d pages by %0d, only %0d were freed",
                           k, ln.credits_returned, g, ln.credits_freed));
    endfunction

    function void credit_check(longint g);
      flm_lane_model ln;
      for (int k = 0; k < lanes; k++) begin
        ln = lane[k];
        while (ln.credit_due.size() > 0) begin
          if (ln.credit_due[0] >= g)
            break;
          void'(ln.credit_due.pop_front());
          ln.credits_owed += ln.credit_pages.pop_front();
        end
        if (ln.credits_returned < ln.credits_owed) begin
          complain($sformatf("lane %0d has returned %0d pages by %0d, %0d were due",
                             k, ln.credits_returned, g, ln.credits_owed));
          ln.credits_returned = ln.credits_owed;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Per-cycle events: decision points, window openings, deadlines
    // ------------------------------------------------------------------------

    function void cycle(longint g);
      if (!aligned)
        return;
      for (int k = 0; k < lanes; k++) begin
        opening_event(g, k);
        deadline_event(g, k);
        decision_event(g, k);
        if (lane[k].held_beats.size() > 0 && g == lane[k].held_beats[0].due)
          release_beats(k);
      end
    endfunction

    function void opening_event(longint g, int k);
      longint burst;
      flm_lane_model ln;
      ln = lane[k];
      burst = ln.next_opening_burst;
      if (g != ln.opening(burst))
        return;
      if (ln.pending_valid && ln.pending_commit <= g) begin
        ln.gains[ln.pending_entry] = ln.pending_value;
        ln.pending_valid = 0;
        ln.last_commit = g;
      end
      ln.burst_gains[burst] = ln.gain_vector();
      ln.next_opening_burst = burst + 1;
    endfunction

    function void deadline_event(longint g, int k);
      longint burst;
      flm_lane_model ln;
      ln = lane[k];
      burst = ln.next_deadline_burst;
      if (g != ln.deadline(burst))
        return;
      if (ln.window_word.exists(burst)) begin
        ln.last_word = ln.window_word[burst];
        ln.window_word.delete(burst);
      end else if (ln.slot_transmitted(burst / 4)) begin
        ln.rpc_miss = bump(ln.rpc_miss);
      end
      ln.burst_word[burst] = ln.last_word;
      ln.next_deadline_burst = burst + 1;
    endfunction

    function void decision_event(longint g, int k);
      longint slot;
      longint cutoff;
      int interlace;
      bit go;
      flm_packet packet;
      flm_slot_record record;
      flm_lane_model ln;
      ln = lane[k];

      if (g < ln.decision_point(1))
        return;
      if ((g - ln.decision_point(1)) % SLOT_CYCLES != 0)
        return;
      slot = (g - ln.decision_point(1)) / SLOT_CYCLES + 1;
      cutoff = CHIP_CYCLES * (SLOT_CHIPS * (slot - 1) + CUTOFF_CHIP);
      interlace = int'(slot % 4);

      go = ln.enable && ln.locking;
      if (!ln.enable)
        ln.locking = 0;
      if (go && g < ln.lock_start + LOCK_CYCLES) begin
        note_ambiguous($sformatf("lane %0d may not have locked by slot %0d", k, slot));
        go = 0;
      end

      record = new();
      record.transmitted = go;
      record.packet = null;
      record.preamble = 0;
      record.offset = ln.offset_used;
      ln.slots[slot] = record;
      if (!go)
        return;

      packet = ln.transmitting[interlace];
      if (packet != null) begin
        if (packet.slots_sent >= packet.slots || (packet.terminate_pending && packet.terminate_cycle <= cutoff)) begin
          ln.free_pages += packet.pages;
          free(k, packet.pages, g + 4 * lanes + 16);
          ln.transmitting[interlace] = null;
        end
      end

      packet = ln.waiting[interlace];
      if (ln.transmitting[interlace] == null && packet != null)
        if (packet.complete && packet.last_cycle <= cutoff) begin
          ln.transmitting[interlace] = packet;
          ln.waiting[interlace] = null;
        end

      packet = ln.transmitting[interlace];
      if (packet != null) begin
        record.packet = packet;
        record.stream_pos = packet.stream_pos;
        record.preamble = (packet.slots_sent == 0) ? packet.preamble : 0;
        packet.stream_pos += (100 - record.preamble / 16) * 16 * packet.bits_per_symbol();
        packet.slots_sent++;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Chip values
    // ------------------------------------------------------------------------

    // Expected output of lane k for chip m, counted from alignment
    function void chip(int k, longint m, output int chip_i, output int chip_q);
      longint slot;
      int in_slot;
      int half;
      int h;
      int value_i;
      int value_q;
      int pn_index;
      int sign_i;
      int sign_q;
      flm_lane_model ln;
      ln = lane[k];

      chip_i = 0;
      chip_q = 0;
      if (m < 0)
        return;
      slot = m / SLOT_CHIPS;
      in_slot = int'(m % SLOT_CHIPS);
      if (!ln.slot_transmitted(slot))
        return;

      half = in_slot / 1024;
      h = in_slot % 1024;
      if (h < 400 || h >= 624) begin
        data_chip(k, slot, 800 * half + ((h < 400) ? h : h - 224), value_i, value_q);
      end else if (h < 464 || h >= 560) begin
        mac_chip(k, slot * 4 + 2 * half + ((h < 464) ? 0 : 1), (h < 464) ? h - 400 : h - 560, value_i, value_q);
      end else begin
        value_i = pilot_level;
        value_q = 0;
      end

      // A slot keeps the offset it was decided with, even when the lane
      // relocks with a new one before the slot ends.
      pn_index = int'(((m % PN_LENGTH) - 64 * ln.slots[slot].offset + 4 * PN_LENGTH) % PN_LENGTH);
      sign_i = pn_i[pn_index] ? -1 : 1;
      sign_q = pn_q[pn_index] ? -1 : 1;
      chip_i = saturate12(value_i * sign_i - value_q * sign_q);
      chip_q = saturate12(value_i * sign_q + value_q * sign_i);
    endfunction

    function void mac_chip(int k, longint burst, int c, output int value_i, output int value_q);
      bit [127:0] word;
      bit [1023:0] table_bits;
      int walsh;
      flm_lane_model ln;
      ln = lane[k];
      value_i = 0;
      value_q = 0;
      if (!ln.burst_word.exists(burst) || !ln.burst_gains.exists(burst)) begin
        complain($sformatf("lane %0d burst %0d has no word or gains", k, burst));
        return;
      end
      word = ln.burst_word[burst];
      table_bits = ln.burst_gains[burst];
      for (int i = 0; i < 64; i++) begin
        walsh = parity6(i & c) ? -1 : 1;
        value_i += (word[i] ? -1 : 1) * int'(table_bits[16 * i +: 8]) * walsh;
        value_q += (word[64 + i] ? -1 : 1) * int'(table_bits[16 * i + 8 +: 8]) * walsh;
      end
    endfunction

    function void data_chip(int k, longint slot, int j, output int value_i, output int value_q);
      flm_slot_record record;
      flm_packet packet;
      int period;
      int c;
      int bits;
      longint position;
      int symbol_i;
      int symbol_q;
      int walsh;
      int u;
      flm_lane_model ln;
      ln = lane[k];

      value_i = 0;
      value_q = 0;
      record = ln.slots[slot];
      packet = record.packet;
      if (packet == null)
        return;

      if (j < record.preamble) begin
        u = packet.mac_index;
        walsh = parity6((u >> 1) & (j % 64));
        value_i = 768 * (((u & 1) ^ walsh) ? -1 : 1);
        return;
      end

      period = (j - record.preamble) / 16;
      c = j % 16;
      bits = packet.bits_per_symbol();
      for (int w = 0; w < 16; w++) begin
        position = record.stream_pos + longint'(period) * 16 * bits + bits * w;
        map_symbol(packet, position, symbol_i, symbol_q);
        walsh = parity6(w & c) ? -1 : 1;
        value_i += symbol_i * walsh;
        value_q += symbol_q * walsh;
      end
      value_i *= 16;
      value_q *= 16;
    endfunction

    function void map_symbol(flm_packet packet, longint position, output int symbol_i, output int symbol_q);
      int b0;
      int b1;
      int b2;
      int b3;
      int v;
      int n;
      int points_i[8];
      int points_q[8];
      int point_of[8];
      points_i = '{4, 3, 0, -3, -4, -3, 0, 3};
      points_q = '{0, 3, 4, 3, 0, -3, -4, -3};
      point_of = '{0, 1, 3, 2, 7, 6, 4, 5};
      b0 = packet.coded_bit(position);
      b1 = packet.coded_bit(position + 1);
      case (packet.modulation)
        0: begin
          symbol_i = 3 - 6 * b0;
          symbol_q = 3 - 6 * b1;
        end
        1: begin
          b2 = packet.coded_bit(position + 2);
          v = b0 + 2 * b1 + 4 * b2;
          n = point_of[v];
          symbol_i = points_i[n];
          symbol_q = points_q[n];
        end
        default: begin
          b2 = packet.coded_bit(position + 2);
          b3 = packet.coded_bit(position + 3);
          symbol_i = qam_level(b0, b1);
          symbol_q = qam_level(b2, b3);
        end
      endcase
    endfunction

    function int qam_level(int first, int second);
      case ({first[0], second[0]})
        2'b00:   return 3;
        2'b01:   return 1;
        2'b11:   return -1;
        default: return -3;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Statistics
    // ------------------------------------------------------------------------

    function int idle_slots(longint first_slot, longint last_slot);
      flm_lane_model ln;
      int count;
      count = 0;
      for (int k = 0; k < lanes; k++) begin
        ln = lane[k];
        for (longint s = first_slot; s <= last_slot; s++)
          if (ln.slot_transmitted(s))
            if (ln.slots[s].packet == null)
              count++;
      end
      return count;
    endfunction

    function int transmitted_slots(longint first_slot, longint last_slot);
      flm_lane_model ln;
      int count;
      count = 0;
      for (int k = 0; k < lanes; k++) begin
        ln = lane[k];
        for (longint s = first_slot; s <= last_slot; s++)
          if (ln.slot_transmitted(s))
            count++;
      end
      return count;
    endfunction
  endclass

endpackage
