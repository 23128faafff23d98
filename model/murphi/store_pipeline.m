-- ============================================================================
-- store_pipeline.m
-- Packet store write pipeline and read sequencer
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and slot schedule
-- ----------------------------------------------------------------------------

-- A page holds two words and a data beat fills one page. A model slot is
-- eight cycles with two Walsh periods of two words each.
const
  INTERLACES     : 2;
  PAGES          : 4;
  WORDS          : 2;
  PACKET_PAGES   : 2;
  PACKET_SLOTS   : 2;
  BUFFER_WORDS   : 4;
  SERIALS        : 2;
  SLOT_CYCLES    : 8;
  STALL_LIMIT    : 4;

  TAKE_FIRST     : 0;
  CUTOFF         : 2;
  DECISION       : 3;
  TAKE_LAST      : 4;

type
  interlace_t  : 0..INTERLACES-1;
  page_t       : scalarset(PAGES);
  count_t      : 0..PAGES;
  offset_t     : 0..WORDS-1;
  size_t       : 1..PACKET_PAGES;
  words_t      : 0..PACKET_PAGES * WORDS;
  position_t   : 0..PACKET_PAGES * WORDS - 1;
  slots_t      : 1..PACKET_SLOTS;
  sent_t       : 0..PACKET_SLOTS;
  serial_t     : 0..SERIALS-1;
  phase_t      : 0..SLOT_CYCLES-1;
  fill_t       : 0..BUFFER_WORDS;
  buffer_index : 0..BUFFER_WORDS-1;
  word_index   : 0..WORDS-1;
  word_count   : 0..WORDS;
  kind_t       : enum { IDLE, HEADER, DATA, TERMINATE };
  port_kind_t  : enum { NONE, READ, WRITE };

  content_t : record
    interlace : interlace_t;
    serial    : serial_t;
    position  : position_t;
  end;

-- ----------------------------------------------------------------------------
-- Tables
-- ----------------------------------------------------------------------------

  packet_t : record
    valid         : boolean;
    serial        : serial_t;
    tag           : boolean;
    pages         : size_t;
    slots         : slots_t;
    sent          : sent_t;
    words         : words_t;
    complete      : boolean;
    epoch         : boolean;
    eligible      : boolean;
    ending        : boolean;
    end_epoch     : boolean;
    end_eligible  : boolean;
    head          : page_t;
    tail          : page_t;
    read_page     : page_t;
    read_offset   : offset_t;
    read_position : position_t;
  end;

  lane_interlace_t : record
    transmitting : packet_t;
    waiting      : packet_t;
  end;

  write_t : record
    page    : page_t;
    offset  : offset_t;
    content : content_t;
  end;

  port_t : record
    kind    : port_kind_t;
    page    : page_t;
    offset  : offset_t;
    content : content_t;
  end;

  read_data_t : record
    valid    : boolean;
    content  : content_t;
    expected : content_t;
  end;

  writer_t : record
    active : boolean;
    serial : serial_t;
    pages  : size_t;
    sent   : 0..PACKET_PAGES;
  end;

var
  -- time base
  phase          : phase_t;
  slot           : interlace_t;
  epoch          : boolean;

  -- scheduler
  credits        : count_t;
  writer         : array [interlace_t] of writer_t;
  next_serial    : array [interlace_t] of serial_t;
  terminated     : array [interlace_t] of boolean;

  -- descriptors and pages
  store          : array [interlace_t] of lane_interlace_t;
  free_count     : count_t;
  free_head      : page_t;
  free_tail      : page_t;
  free_length    : count_t;
  next_page      : array [page_t] of page_t;
  credit_pages   : count_t;

  -- write buffer
  buffer         : array [buffer_index] of write_t;
  fill           : fill_t;
  wr_ready       : boolean;
  stalled        : 0..STALL_LIMIT + 1;

  -- SRAM port 0
  port           : port_t;
  read_data      : read_data_t;
  memory         : array [page_t] of array [offset_t] of content_t;

  -- read sequencer
  prepare_data   : boolean;
  prepare_from   : interlace_t;
  to_issue       : word_count;
  filled         : word_count;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_packet(var packet : packet_t);
begin
  undefine packet;
  packet.valid := false;
end;

procedure return_credits(count : count_t);
begin
  assert credit_pages + count <= PAGES "credits returned beyond the store";
  credit_pages := credit_pages + count;
end;

function chain_visits(p : page_t; head : page_t; length : count_t) : count_t;
var page : page_t;
    visits : count_t;
begin
  visits := 0;
  if length = 0 then
    return 0;
  end;
  page := head;
  for step : 1..PAGES do
    if step <= length then
      if page = p then
        visits := visits + 1;
      end;
      if step < length then
        page := next_page[page];
      end;
    end;
  end;
  return visits;
end;

-- A chain that ends while the free list is empty becomes the free list.
-- Its words are undefined so that a late read of them is caught.
procedure free_chain(head : page_t; tail : page_t; length : size_t);
var page : page_t;
begin
  page := head;
  for step : 1..PACKET_PAGES do
    if step <= length then
      undefine memory[page];
      if step < length then
        page := next_page[page];
      end;
    end;
  end;

  if free_length = 0 then
    free_head := head;
  else
    next_page[free_tail] := head;
  end;
  free_tail := tail;
  free_length := free_length + length;
end;

-- ----------------------------------------------------------------------------
-- Decision point
-- ----------------------------------------------------------------------------

procedure mark_eligible();
begin
  for i : interlace_t do
    alias waiting : store[i].waiting; transmitting : store[i].transmitting do
    if waiting.valid then
      if waiting.complete & waiting.epoch != epoch then
        waiting.eligible := true;
      end;
    end;
    if transmitting.valid then
      if transmitting.ending & transmitting.end_epoch != epoch then
        transmitting.end_eligible := true;
      end;
    end;
    end;
  end;
end;

-- Only the port register can hold a read address. The read register holds
-- data already taken from the array.
procedure decide(i : interlace_t);
var written_pages : count_t;
begin
  mark_eligible();

  alias transmitting : store[i].transmitting; waiting : store[i].waiting do

  if transmitting.valid then
    if transmitting.sent = transmitting.slots
       | (transmitting.ending & transmitting.end_eligible) then
      written_pages := transmitting.words / WORDS;
      if port.kind = READ then
        assert chain_visits(port.page, transmitting.head, written_pages) = 0
          "page freed with a read in flight";
      end;
      free_chain(transmitting.head, transmitting.tail, written_pages);
      free_count := free_count + transmitting.pages;
      return_credits(transmitting.pages);
      clear_packet(transmitting);
    end;
  end;

  if !transmitting.valid & waiting.valid then
    if waiting.eligible then
      transmitting := waiting;
      transmitting.ending        := false;
      transmitting.read_page     := transmitting.head;
      transmitting.read_offset   := 0;
      transmitting.read_position := 0;
      clear_packet(waiting);
      terminated[i] := false;
    end;
  end;

  if transmitting.valid then
    transmitting.sent := transmitting.sent + 1;
  end;

  end;
end;

-- ----------------------------------------------------------------------------
-- Beat from the beat bus
-- ----------------------------------------------------------------------------

procedure take_header(i : interlace_t; pages : size_t; slots : slots_t; serial : serial_t);
begin
  alias waiting : store[i].waiting do
  if waiting.valid | free_count < pages then
    error "header dropped although the scheduler sent it by the rules";
  end;
  clear_packet(waiting);
  waiting.valid    := true;
  waiting.serial   := serial;
  waiting.tag      := serial % 2 = 1;
  waiting.pages    := pages;
  waiting.slots    := slots;
  waiting.sent     := 0;
  waiting.words    := 0;
  waiting.complete := false;
  waiting.eligible := false;
  waiting.ending   := false;
  free_count := free_count - pages;
  end;
end;

-- The page is taken from the free list when the beat arrives, and the
-- beat's two words then wait in the write buffer with their address.
procedure take_data(i : interlace_t; last : boolean);
var page : page_t;
begin
  alias waiting : store[i].waiting do
  if !waiting.valid | waiting.complete
     | waiting.words = waiting.pages * WORDS then
    error "data beat dropped although the scheduler sent it by the rules";
  end;
  if free_length = 0 then
    error "reserved page missing from the free list";
  end;

  page := free_head;
  if free_length > 1 then
    free_head := next_page[page];
  else
    undefine free_head;
    undefine free_tail;
  end;
  free_length := free_length - 1;
  undefine next_page[page];

  if waiting.words = 0 then
    waiting.head := page;
  else
    next_page[waiting.tail] := page;
  end;
  waiting.tail := page;

  for w : word_index do
    assert fill < BUFFER_WORDS "write buffer overflow";
    buffer[fill].page              := page;
    buffer[fill].offset            := w;
    buffer[fill].content.interlace := i;
    buffer[fill].content.serial    := waiting.serial;
    buffer[fill].content.position  := waiting.words;
    fill := fill + 1;
    waiting.words := waiting.words + 1;
  end;

  if last then
    waiting.complete := true;
    waiting.epoch    := epoch;
  end;
  end;
end;

procedure take_terminate(i : interlace_t);
begin
  alias transmitting : store[i].transmitting do
  if transmitting.valid then
    if !transmitting.ending then
      transmitting.ending       := true;
      transmitting.end_epoch    := epoch;
      transmitting.end_eligible := false;
    end;
  end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Read sequencer and SRAM port
-- ----------------------------------------------------------------------------

procedure read_completes();
begin
  if read_data.valid then
    if read_data.content != read_data.expected then
      error "read returns a word the packet did not write there";
    end;
    filled := filled + 1;
    undefine read_data;
    read_data.valid := false;
  end;
end;

procedure port_acts();
begin
  switch port.kind
  case READ:
    if isundefined(memory[port.page][port.offset].interlace) then
      error "read of a word that was never written";
    end;
    read_data.valid    := true;
    read_data.content  := memory[port.page][port.offset];
    read_data.expected := port.content;
  case WRITE:
    memory[port.page][port.offset] := port.content;
  case NONE:
  else
    error "unexpected port operation";
  end;
  undefine port;
  port.kind := NONE;
end;

procedure take_period();
begin
  if prepare_data & filled != WORDS then
    error "descriptor not ready at the take";
  end;
  filled := 0;
  if phase = TAKE_LAST then
    prepare_from := (slot + 1) % INTERLACES;
  else
    prepare_from := slot;
  end;
  prepare_data := store[prepare_from].transmitting.valid;
  if prepare_data then
    to_issue := WORDS;
  else
    to_issue := 0;
  end;
end;

-- Reads take the port ahead of the write buffer.
procedure issue();
begin
  if to_issue > 0 then
    alias packet : store[prepare_from].transmitting do
    if !packet.valid then
      error "read sequencer reads a packet that has ended";
    end;
    port.kind   := READ;
    port.page   := packet.read_page;
    port.offset := packet.read_offset;
    port.content.interlace := prepare_from;
    port.content.serial    := packet.serial;
    port.content.position  := packet.read_position;

    if packet.read_position + 1 = packet.words then
      packet.read_position := 0;
      packet.read_page     := packet.head;
      packet.read_offset   := 0;
    else
      packet.read_position := packet.read_position + 1;
      if packet.read_offset = WORDS - 1 then
        packet.read_page   := next_page[packet.read_page];
        packet.read_offset := 0;
      else
        packet.read_offset := packet.read_offset + 1;
      end;
    end;
    end;
    to_issue := to_issue - 1;
  elsif fill > 0 then
    port.kind    := WRITE;
    port.page    := buffer[0].page;
    port.offset  := buffer[0].offset;
    port.content := buffer[0].content;
    for b : buffer_index do
      if b + 1 < fill then
        buffer[b] := buffer[b + 1];
      end;
    end;
    fill := fill - 1;
    undefine buffer[fill];
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

procedure cycle(kind : kind_t; i : interlace_t; pages : size_t; slots : slots_t; last : boolean);
begin
  credits := credits + credit_pages;
  credit_pages := 0;

  read_completes();
  port_acts();

  if phase = DECISION then
    decide((slot + 1) % INTERLACES);
  end;

  switch kind
  case HEADER:
    take_header(i, pages, slots, writer[i].serial);
  case DATA:
    take_data(i, last);
  case TERMINATE:
    take_terminate(i);
  case IDLE:
  else
    error "unexpected beat kind";
  end;

  issue();
  if phase = TAKE_FIRST | phase = TAKE_LAST then
    take_period();
  end;

  wr_ready := fill = 0;
  if wr_ready then
    stalled := 0;
  elsif stalled <= STALL_LIMIT then
    stalled := stalled + 1;
  end;

  if phase = CUTOFF then
    epoch := !epoch;
  end;
  if phase = SLOT_CYCLES - 1 then
    phase := 0;
    slot := (slot + 1) % INTERLACES;
  else
    phase := phase + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Scheduler and beat bus
-- ----------------------------------------------------------------------------

rule "no beat"
  true
==>
begin
  cycle(IDLE, 0, 1, 1, false);
end;

-- A header goes out only when the interlace has no waiting packet. The tag
-- alternates with each header of an interlace.
ruleset i : interlace_t; pages : size_t; slots : slots_t do
rule "header"
  wr_ready & !writer[i].active & !store[i].waiting.valid & credits >= pages
==>
begin
  credits := credits - pages;
  writer[i].active := true;
  writer[i].serial := next_serial[i];
  writer[i].pages  := pages;
  writer[i].sent   := 0;
  next_serial[i] := (next_serial[i] + 1) % SERIALS;
  cycle(HEADER, i, pages, slots, false);
end;
endruleset;

ruleset i : interlace_t; last : boolean do
rule "data beat"
  wr_ready & writer[i].active
  & (last | writer[i].sent + 1 < writer[i].pages)
==>
begin
  writer[i].sent := writer[i].sent + 1;
  if last then
    undefine writer[i];
    writer[i].active := false;
  end;
  cycle(DATA, i, 1, 1, last);
end;
endruleset;

ruleset i : interlace_t do
rule "terminate"
  wr_ready & store[i].transmitting.valid & !terminated[i]
==>
begin
  terminated[i] := true;
  cycle(TERMINATE, i, 1, 1, false);
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate
begin
  phase := 0;
  slot := 0;
  epoch := false;
  credits := PAGES;
  for i : interlace_t do
    undefine writer[i];
    writer[i].active := false;
    next_serial[i] := 0;
    terminated[i] := false;
    clear_packet(store[i].transmitting);
    clear_packet(store[i].waiting);
  end;

  free_count := PAGES;
  free_length := 0;
  undefine next_page;
  for p : page_t do
    if free_length = 0 then
      free_head := p;
    else
      next_page[free_tail] := p;
    end;
    free_tail := p;
    free_length := free_length + 1;
  end;
  credit_pages := 0;

  undefine buffer;
  fill := 0;
  wr_ready := true;
  stalled := 0;

  undefine port;
  port.kind := NONE;
  undefine read_data;
  read_data.valid := false;
  undefine memory;

  prepare_data := false;
  prepare_from := 0;
  to_issue := 0;
  filled := 0;
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------

function packet_visits(p : page_t; packet : packet_t) : count_t;
begin
  if !packet.valid then
    return 0;
  end;
  return chain_visits(p, packet.head, (packet.words + WORDS - 1) / WORDS);
end;

function owners(p : page_t) : 0..3 * PAGES;
var count : 0..3 * PAGES;
begin
  count := chain_visits(p, free_head, free_length);
  for i : interlace_t do
    count := count + packet_visits(p, store[i].transmitting)
                   + packet_visits(p, store[i].waiting);
  end;
  return count;
end;

invariant "page in exactly one packet or the free list"
  forall p : page_t do owners(p) = 1 end;

function reserved(packet : packet_t) : count_t;
begin
  if packet.valid then
    return packet.pages;
  end;
  return 0;
end;

function unwritten(packet : packet_t) : count_t;
begin
  if packet.valid then
    return packet.pages - packet.words / WORDS;
  end;
  return 0;
end;

invariant "pages conserved between scheduler, returns and store"
  credits + credit_pages
    + reserved(store[0].transmitting) + reserved(store[0].waiting)
    + reserved(store[1].transmitting) + reserved(store[1].waiting) = PAGES
  & free_length = free_count
    + unwritten(store[0].transmitting) + unwritten(store[0].waiting)
    + unwritten(store[1].transmitting) + unwritten(store[1].waiting);

-- ----------------------------------------------------------------------------
-- Order and progress
-- ----------------------------------------------------------------------------

invariant "transmitting packets are complete and within their slots"
  forall i : interlace_t do
    store[i].transmitting.valid ->
      (store[i].transmitting.complete
       & store[i].transmitting.sent <= store[i].transmitting.slots)
  end;

invariant "waiting packet follows the transmitting one"
  forall i : interlace_t do
    store[i].transmitting.valid & store[i].waiting.valid ->
      (store[i].transmitting.serial + 1) % SERIALS = store[i].waiting.serial
  end;

invariant "write buffer drains within its bound"
  stalled <= STALL_LIMIT;
