// ============================================================================
// flm_pkt_store.v
// Lane packet store, page allocator and read sequencer
// ============================================================================

module flm_pkt_store (
  input         clk,
  input         rst_n,
  input         scan_en,
  input         lt_aligned,
  input  [3:0]  lt_slot,
  input  [10:0] lt_chip,
  input  [6:0]  lt_phase,
  input         lt_epoch,
  input         lane_go,
  input         beat_valid,
  input  [1:0]  beat_interlace,
  input  [1:0]  beat_kind,
  input         beat_last,
  input  [63:0] beat_data,
  input         beat_epoch,
  output        wr_ready,
  output        credit_valid,
  output [6:0]  credit_pages,
  output        drop_pulse,
  output [5:0]  free_pages,
  input         per_take,
  output [1:0]  per_kind,
  output [1:0]  per_mod,
  output [63:0] per_bits,
  output [5:0]  per_mac_index,
  output [1:0]  per_quarter
);

  localparam KIND_DATA       = 2'd0;
  localparam KIND_HEADER     = 2'd1;
  localparam KIND_TERMINATE  = 2'd2;

  localparam PERIOD_IDLE     = 2'd0;
  localparam PERIOD_DATA     = 2'd1;
  localparam PERIOD_PREAMBLE = 2'd2;

  localparam MOD_QPSK        = 2'd0;
  localparam MOD_8PSK        = 2'd1;

  localparam HEAD_NEW        = 2'd0;
  localparam HEAD_WORD0      = 2'd1;
  localparam HEAD_WORD1      = 2'd2;

  localparam READ_IDLE       = 3'd0;
  localparam READ_LINK       = 3'd1;
  localparam READ_WORDA      = 3'd2;
  localparam READ_WORDB      = 3'd3;
  localparam READ_WAIT       = 3'd4;
  localparam READ_TAKEA      = 3'd5;
  localparam READ_TAKEB      = 3'd6;

  // loop variables, one per always block
  integer entry;
  integer page;
  integer il;

  // ==========================================================================
  // State
  // ==========================================================================

  // write buffer, two beats
  reg  [63:0] queue_data      [0:1];
  reg  [1:0]  queue_kind      [0:1];
  reg  [1:0]  queue_interlace [0:1];
  reg         queue_last      [0:1];
  reg         queue_epoch     [0:1];
  reg         queue_in;
  reg         queue_out;
  reg  [1:0]  queue_count;
  reg         wr_ready_q;

  // head of the buffer
  reg  [1:0]  head_state;
  reg  [4:0]  head_page;
  reg  [2:0]  head_beat;

  // page allocator
  reg  [4:0]  next_page [0:31];
  reg  [4:0]  free_head;
  reg  [5:0]  avail;

  // waiting packet of each interlace
  reg         wait_valid    [0:3];
  reg         wait_complete [0:3];
  reg         wait_epoch    [0:3];
  reg         wait_eligible [0:3];
  reg  [4:0]  wait_first    [0:3];
  reg  [4:0]  wait_tail     [0:3];
  reg  [5:0]  wait_pages    [0:3];
  reg  [8:0]  wait_beats    [0:3];
  reg  [1:0]  wait_mod      [0:3];
  reg  [3:0]  wait_slots    [0:3];
  reg  [1:0]  wait_preamble [0:3];
  reg  [5:0]  wait_mac      [0:3];
  reg         wait_tag      [0:3];

  // packet in transmission on each interlace
  reg         tx_active        [0:3];
  reg  [4:0]  tx_first         [0:3];
  reg  [4:0]  tx_tail          [0:3];
  reg  [5:0]  tx_pages         [0:3];
  reg  [7:0]  tx_last_beat     [0:3];
  reg  [1:0]  tx_mod           [0:3];
  reg  [3:0]  tx_slots_left    [0:3];
  reg  [1:0]  tx_preamble      [0:3];
  reg  [5:0]  tx_mac           [0:3];
  reg         tx_tag           [0:3];
  reg  [9:0]  tx_position      [0:3];
  reg  [4:0]  tx_read_page     [0:3];
  reg         tx_term_pending  [0:3];
  reg         tx_term_epoch    [0:3];
  reg         tx_term_eligible [0:3];

  // decision point
  reg         decide_pending;
  reg  [1:0]  decide_interlace;
  reg         decide_go;

  // slot context of the read sequencer
  reg         switch_pending;
  reg         next_on;
  reg  [1:0]  next_interlace;
  reg  [2:0]  read_state;
  reg         slot_on;
  reg  [1:0]  slot_interlace;
  reg  [4:0]  read_page_next;
  reg  [4:0]  preamble_left;
  reg  [1:0]  quarter;

  // descriptor held for the mapper
  reg  [1:0]  per_kind_q;
  reg  [1:0]  per_mod_q;
  reg  [63:0] per_bits_q;
  reg  [5:0]  per_mac_index_q;
  reg  [1:0]  per_quarter_q;

  // SRAM port registers
  reg         sram_csb;
  reg         sram_web;
  reg  [8:0]  sram_addr;
  reg         write_entry;
  reg         write_upper;
  wire [31:0] sram_rdata;

  // side band
  reg         credit_valid_q;
  reg  [6:0]  credit_pages_q;
  reg         drop_q;

  // ==========================================================================
  // Beat classification
  // ==========================================================================

  wire [63:0] head_data  = queue_data[queue_out];
  wire [1:0]  head_kind  = queue_kind[queue_out];
  wire [1:0]  w          = queue_interlace[queue_out];
  wire        head_last  = queue_last[queue_out];
  wire        head_epoch = queue_epoch[queue_out];

  wire [5:0]  header_pages    = head_data[5:0];
  wire        header_tag      = head_data[6];
  wire [1:0]  header_mod      = head_data[8:7];
  wire [3:0]  header_slots    = head_data[12:9];
  wire [1:0]  header_preamble = head_data[14:13];
  wire [5:0]  header_mac      = head_data[20:15];

  // The page table's read port is shared with the sequencer's page lookup,
  // and a pending decision point owns the descriptors, so beats wait for both.
  wire        read_request;
  wire        reader_busy = read_state != READ_IDLE;
  wire        page_lookup = read_state == READ_LINK;
  wire        classify    = queue_count != 2'd0 && head_state == HEAD_NEW && !decide_pending && !page_lookup;

  wire        is_data      = classify && head_kind == KIND_DATA;
  wire        is_header    = classify && head_kind == KIND_HEADER;
  wire        is_terminate = classify && head_kind == KIND_TERMINATE;
  wire        is_reserved  = classify && head_kind == 2'd3;

  wire        header_bad    = header_pages == 6'd0 || header_pages > 6'd32 || header_mod == 2'd3 || head_last;
  wire        header_full   = wait_valid[w];
  wire        header_short  = header_pages > avail;
  wire        header_accept = is_header && !header_bad && !header_full && !header_short;
  wire        header_drop   = is_header && !header_accept;

  // A last beat beyond the page count is dropped but still completes its
  // packet, so an overlong packet cannot block its interlace.
  wire [8:0]  beats       = wait_beats[w];
  wire        data_open   = wait_valid[w] && !wait_complete[w];
  wire        data_full   = beats == {wait_pages[w], 3'b000};
  wire        data_accept = is_data && data_open && !data_full;
  wire        data_close  = is_data && data_open && head_last;
  wire        data_drop   = is_data && !data_accept;

  wire        term_match  = tx_active[w] && tx_tag[w] == head_data[0];
  wire        term_accept = is_terminate && term_match && !tx_term_pending[w];
  wire        term_drop   = is_terminate && !term_match;

  wire        beat_drop = header_drop || data_drop || term_drop || is_reserved;

  // new page at the first beat of each page
  wire        page_start = beats[2:0] == 3'd0;
  wire        allocate   = data_accept && page_start;
  wire [4:0]  write_page = page_start ? free_head : wait_tail[w];

  // ==========================================================================
  // Write buffer
  // ==========================================================================

  wire        head_done  = head_state == HEAD_WORD1 && !read_request;
  wire        queue_pop  = (classify && !data_accept) || head_done;
  wire [1:0]  queue_next = queue_count + {1'b0, beat_valid} - {1'b0, queue_pop};

  always @(posedge clk) begin
    if (beat_valid) begin
      queue_data[queue_in] <= beat_data;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (entry = 0; entry < 2; entry = entry + 1) begin
        queue_kind[entry]      <= 2'd0;
        queue_interlace[entry] <= 2'd0;
        queue_last[entry]      <= 1'b0;
        queue_epoch[entry]     <= 1'b0;
      end
      queue_in    <= 1'b0;
      queue_out   <= 1'b0;
      queue_count <= 2'd0;
      wr_ready_q  <= 1'b0;
    end else begin
      if (beat_valid) begin
        queue_kind[queue_in]      <= beat_kind;
        queue_interlace[queue_in] <= beat_interlace;
        queue_last[queue_in]      <= beat_last;
        queue_epoch[queue_in]     <= beat_epoch;
        queue_in                  <= !queue_in;
      end
      if (queue_pop) begin
        queue_out <= !queue_out;
      end
      queue_count <= queue_next;
      wr_ready_q  <= queue_next == 2'd0;
    end
  end

  always @(posedge clk) begin
    if (data_accept) begin
      head_page <= write_page;
      head_beat <= beats[2:0];
    end
  end

  // head state, one cycle per word written
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_state <= HEAD_NEW;
    end else begin
      case (head_state)
        HEAD_NEW: begin
          if (data_accept) begin
            head_state <= read_request ? HEAD_WORD0 : HEAD_WORD1;
          end
        end
        HEAD_WORD0: begin
          if (!read_request) begin
            head_state <= HEAD_WORD1;
          end
        end
        default: begin
          if (!read_request) begin
            head_state <= HEAD_NEW;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Decision point
  // ==========================================================================

  // The decision acts only while the sequencer is idle, so no read of a page
  // that it frees can be in flight. The take that follows a decision point
  // is still the last period of the old slot, and the slot context switches
  // there, so the next descriptor prepared is the first of the new slot.
  wire        decision_point = lt_aligned && lt_chip == 11'd2001 && lt_phase == 7'd0;
  wire        slot_switch    = read_state == READ_IDLE && per_take && switch_pending;
  wire        decide_act     = decide_pending && !reader_busy && !per_take;
  wire [1:0]  d              = decide_interlace;

  wire        ending    = decide_go && tx_active[d] && (tx_slots_left[d] == 4'd0 || tx_term_eligible[d]);
  wire        remaining = tx_active[d] && !ending;
  wire        starting  = decide_go && !remaining && wait_valid[d] && wait_eligible[d];
  wire        freeing   = decide_act && ending;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_pending   <= 1'b0;
      decide_interlace <= 2'd0;
      decide_go        <= 1'b0;
      switch_pending   <= 1'b0;
      next_on          <= 1'b0;
      next_interlace   <= 2'd0;
    end else begin
      if (decision_point) begin
        decide_pending   <= 1'b1;
        decide_interlace <= lt_slot[1:0] + 2'd1;
        decide_go        <= lane_go;
      end else if (decide_act) begin
        decide_pending <= 1'b0;
        switch_pending <= 1'b1;
        next_on        <= decide_go && (remaining || starting);
        next_interlace <= d;
      end
      if (slot_switch) begin
        switch_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Page allocator
  // ==========================================================================

  // The free list is chained through next_page. A packet's pages are chained
  // in order as they are taken, and the whole chain goes back to the head of
  // the free list in one step when the packet ends.
  wire [1:0]  c           = slot_interlace;
  wire [4:0]  lookup_page = page_lookup ? tx_read_page[c] : free_head;
  wire [4:0]  lookup_next = next_page[lookup_page];
  wire        link        = (allocate && beats != 9'd0) || freeing;
  wire [4:0]  link_page   = freeing ? tx_tail[d] : wait_tail[w];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (page = 0; page < 32; page = page + 1) begin
        next_page[page] <= page[4:0] + 5'd1;
      end
      free_head <= 5'd0;
      avail     <= 6'd32;
    end else begin
      if (link) begin
        next_page[link_page] <= free_head;
      end
      if (allocate) begin
        free_head <= lookup_next;
      end else if (freeing) begin
        free_head <= tx_first[d];
      end
      if (header_accept) begin
        avail <= avail - header_pages;
      end else if (freeing) begin
        avail <= avail + tx_pages[d];
      end
    end
  end

  // ==========================================================================
  // Read sequencer
  // ==========================================================================

  wire [9:0]  read_position  = tx_position[c];
  wire [4:0]  read_page      = tx_read_page[c];
  wire [4:0]  read_first     = tx_first[c];
  wire [7:0]  read_last_beat = tx_last_beat[c];
  wire [1:0]  read_mod       = tx_mod[c];

  // second word, wrapping to the first word of the packet
  wire        second_word = read_mod != MOD_QPSK;
  wire        wrap_word   = read_position[9:1] == {read_last_beat, 1'b1};
  wire        cross_word  = read_position[4:1] == 4'hF;
  wire [4:0]  page_b      = wrap_word ? read_first : (cross_word ? read_page_next : read_page);
  wire [3:0]  offset_b    = wrap_word ? 4'd0 : read_position[4:1] + 4'd1;

  // position in 16-bit units, advanced by 2, 3 or 4 per period
  wire [2:0]  advance         = read_mod == MOD_QPSK ? 3'd2 : (read_mod == MOD_8PSK ? 3'd3 : 3'd4);
  wire [10:0] position_sum    = {1'b0, read_position} + {8'd0, advance};
  wire        position_wrap   = position_sum > {1'b0, read_last_beat, 2'b11};
  wire        position_cross  = position_sum[5] != read_position[5];
  wire [9:0]  next_position   = position_wrap ? {8'd0, position_sum[1:0]} : position_sum[9:0];
  wire [4:0]  next_read_page  = position_wrap ? read_first : (position_cross ? read_page_next : read_page);
  wire        position_update = read_state == READ_TAKEB;

  // preamble periods of a first slot, N / 16 of them
  wire [1:0]  load_preamble = tx_preamble[next_interlace];
  wire [4:0]  load_periods  = next_on ? {load_preamble == 2'd3, load_preamble == 2'd2, load_preamble == 2'd1, 2'b00} : 5'd0;

  assign read_request = read_state == READ_WORDA || (read_state == READ_WORDB && second_word);
  wire [8:0]  read_addr = read_state == READ_WORDA ? {read_page, read_position[4:1]} : {page_b, offset_b};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_state      <= READ_IDLE;
      slot_on         <= 1'b0;
      slot_interlace  <= 2'd0;
      preamble_left   <= 5'd0;
      quarter         <= 2'd0;
      per_kind_q      <= PERIOD_IDLE;
      per_mod_q       <= 2'd0;
      per_bits_q      <= 64'd0;
      per_mac_index_q <= 6'd0;
      per_quarter_q   <= 2'd0;
    end else begin
      case (read_state)

        READ_IDLE: begin
          if (slot_switch) begin
            slot_on        <= next_on;
            slot_interlace <= next_interlace;
            preamble_left  <= load_periods;
            quarter        <= 2'd0;
          end
          if (per_take) begin
            read_state <= READ_LINK;
          end
        end

        READ_LINK: begin
          if (slot_on) begin
            per_mod_q       <= read_mod;
            per_mac_index_q <= tx_mac[c];
          end
          if (!slot_on) begin
            per_kind_q <= PERIOD_IDLE;
            read_state <= READ_IDLE;
          end else if (preamble_left != 5'd0) begin
            per_kind_q    <= PERIOD_PREAMBLE;
            per_quarter_q <= quarter;
            quarter       <= quarter + 2'd1;
            preamble_left <= preamble_left - 5'd1;
            read_state    <= READ_IDLE;
          end else begin
            read_state <= READ_WORDA;
          end
        end

        READ_WORDA: begin
          read_state <= READ_WORDB;
        end

        READ_WORDB: begin
          read_state <= READ_WAIT;
        end

        READ_WAIT: begin
          read_state <= READ_TAKEA;
        end

        // read data is valid three cycles after the request
        READ_TAKEA: begin
          per_bits_q[63:32] <= 32'd0;
          per_bits_q[31:0]  <= read_position[0] ? {16'd0, sram_rdata[31:16]} : sram_rdata;
          read_state        <= READ_TAKEB;
        end

        default: begin
          if (second_word) begin
            if (read_position[0]) begin
              per_bits_q[47:16] <= sram_rdata;
            end else begin
              per_bits_q[63:32] <= sram_rdata;
            end
          end
          per_kind_q <= PERIOD_DATA;
          read_state <= READ_IDLE;
        end

      endcase
    end
  end

  always @(posedge clk) begin
    if (page_lookup) begin
      read_page_next <= lookup_next;
    end
  end

  // ==========================================================================
  // Descriptors
  // ==========================================================================

  // flags
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (il = 0; il < 4; il = il + 1) begin
        wait_valid[il]       <= 1'b0;
        wait_complete[il]    <= 1'b0;
        wait_epoch[il]       <= 1'b0;
        wait_eligible[il]    <= 1'b0;
        tx_active[il]        <= 1'b0;
        tx_term_pending[il]  <= 1'b0;
        tx_term_epoch[il]    <= 1'b0;
        tx_term_eligible[il] <= 1'b0;
      end
    end else begin

      // mark what was taken at or before the cutoff
      if (decision_point) begin
        for (il = 0; il < 4; il = il + 1) begin
          if (wait_valid[il] && wait_complete[il] && wait_epoch[il] != lt_epoch) begin
            wait_eligible[il] <= 1'b1;
          end
          if (tx_term_pending[il] && tx_term_epoch[il] != lt_epoch) begin
            tx_term_eligible[il] <= 1'b1;
          end
        end
      end

      if (header_accept) begin
        wait_valid[w]    <= 1'b1;
        wait_complete[w] <= 1'b0;
        wait_eligible[w] <= 1'b0;
      end

      if (data_close) begin
        wait_complete[w] <= 1'b1;
        wait_epoch[w]    <= head_epoch;
      end

      if (term_accept) begin
        tx_term_pending[w]  <= 1'b1;
        tx_term_epoch[w]    <= head_epoch;
        tx_term_eligible[w] <= 1'b0;
      end

      if (decide_act && (ending || starting)) begin
        tx_active[d]        <= starting;
        tx_term_pending[d]  <= 1'b0;
        tx_term_eligible[d] <= 1'b0;
      end
      if (decide_act && starting) begin
        wait_valid[d]    <= 1'b0;
        wait_complete[d] <= 1'b0;
        wait_eligible[d] <= 1'b0;
      end

    end
  end

  // Fields are written at the header or at the start of a packet before any
  // use, so they go without reset.
  always @(posedge clk) begin

    if (header_accept) begin
      wait_pages[w]    <= header_pages;
      wait_mod[w]      <= header_mod;
      wait_slots[w]    <= header_slots;
      wait_preamble[w] <= header_preamble;
      wait_mac[w]      <= header_mac;
      wait_tag[w]      <= header_tag;
    end

    if (allocate) begin
      wait_tail[w] <= free_head;
    end
    if (allocate && beats == 9'd0) begin
      wait_first[w] <= free_head;
    end
    if (header_accept) begin
      wait_beats[w] <= 9'd0;
    end else if (data_accept) begin
      wait_beats[w] <= beats + 9'd1;
    end

    // start or continue the packet of the decided interlace
    if (decide_act && starting) begin
      tx_first[d]     <= wait_first[d];
      tx_tail[d]      <= wait_tail[d];
      tx_pages[d]     <= wait_pages[d];
      tx_last_beat[d] <= wait_beats[d][7:0] - 8'd1;
      tx_mod[d]       <= wait_mod[d];
      tx_mac[d]       <= wait_mac[d];
      tx_tag[d]       <= wait_tag[d];
    end

    if (decide_act && starting) begin
      tx_slots_left[d] <= wait_slots[d];
    end else if (decide_act && remaining && decide_go) begin
      tx_slots_left[d] <= tx_slots_left[d] - 4'd1;
    end

    // The preamble is sent in the first slot only, so it is cleared once
    // the sequencer has taken it.
    if (decide_act && starting) begin
      tx_preamble[d] <= wait_preamble[d];
    end else if (slot_switch && next_on) begin
      tx_preamble[next_interlace] <= 2'd0;
    end

    if (decide_act && starting) begin
      tx_position[d]  <= 10'd0;
      tx_read_page[d] <= wait_first[d];
    end else if (position_update) begin
      tx_position[c]  <= next_position;
      tx_read_page[c] <= next_read_page;
    end

  end

  // ==========================================================================
  // SRAM port
  // ==========================================================================

  wire        write_now  = !read_request && (data_accept || head_state != HEAD_NEW);
  wire [8:0]  write_addr = head_state == HEAD_NEW ? {write_page, beats[2:0], 1'b0} : {head_page, head_beat, head_state == HEAD_WORD1};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_csb    <= 1'b1;
      sram_web    <= 1'b1;
      sram_addr   <= 9'd0;
      write_entry <= 1'b0;
      write_upper <= 1'b0;
    end else begin
      sram_csb <= !(read_request || write_now);
      sram_web <= !write_now;
      if (read_request || write_now) begin
        sram_addr <= read_request ? read_addr : write_addr;
      end
      if (write_now) begin
        write_entry <= queue_out;
        write_upper <= head_state == HEAD_WORD1;
      end
    end
  end

  // Write data is picked from the buffer by registered pointers instead of
  // being copied. An entry popped after its last word is refilled no earlier
  // than the edge at which the macro samples it.
  wire [63:0] write_beat = queue_data[write_entry];
  wire [31:0] sram_wdata = write_upper ? write_beat[63:32] : write_beat[31:0];

  flm_sram u_sram (
    .clk   (clk),
    .csb   (sram_csb),
    .web   (sram_web),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // ==========================================================================
  // Credits and drops
  // ==========================================================================

  // A decision point and a classified beat never share a cycle, so a freed
  // packet and a dropped header never return credits together.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_valid_q <= 1'b0;
      credit_pages_q <= 7'd0;
      drop_q         <= 1'b0;
    end else begin
      credit_valid_q <= freeing || (header_drop && header_pages != 6'd0);
      if (freeing || header_drop) begin
        credit_pages_q <= freeing ? {1'b0, tx_pages[d]} : {1'b0, header_pages};
      end
      drop_q <= beat_drop;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign wr_ready      = wr_ready_q;
  assign credit_valid  = credit_valid_q;
  assign credit_pages  = credit_pages_q;
  assign drop_pulse    = drop_q;
  assign free_pages    = avail;
  assign per_kind      = per_kind_q;
  assign per_mod       = per_mod_q;
  assign per_bits      = per_bits_q;
  assign per_mac_index = per_mac_index_q;
  assign per_quarter   = per_quarter_q;

endmodule
