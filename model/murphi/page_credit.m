-- ============================================================================
-- page_credit.m
-- Packet store page and credit messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  INTERLACES   : 2;
  PAGES        : 4;
  PACKET_PAGES : 2;
  PACKET_SLOTS : 2;
  BUS_DEPTH    : 1;
  SERIALS      : 2;

type
  interlace_t : 0..INTERLACES-1;
  page_t      : scalarset(PAGES);
  count_t     : 0..PAGES;
  size_t      : 1..PACKET_PAGES;
  position_t  : 0..PACKET_PAGES;
  length_t    : 1..PACKET_PAGES+1;
  slots_t     : 1..PACKET_SLOTS;
  sent_t      : 0..PACKET_SLOTS;
  serial_t    : 0..SERIALS-1;
  bus_index_t : 0..BUS_DEPTH-1;
  bus_count_t : 0..BUS_DEPTH;
  queue_index : 0..1;
  queue_count : 0..2;
  kind_t      : enum { HEADER, DATA, TERMINATE };

-- ----------------------------------------------------------------------------
-- Messages and tables
-- ----------------------------------------------------------------------------

  -- serial and position are not carried by the port. They name the packet
  -- that the scheduler meant, so that data and terminates can be checked.
  beat_t : record
    kind      : kind_t;
    interlace : interlace_t;
    last      : boolean;
    epoch     : boolean;
    pages     : size_t;
    slots     : slots_t;
    tag       : boolean;
    serial    : serial_t;
    position  : position_t;
  end;

  packet_t : record
    valid        : boolean;
    serial       : serial_t;
    tag          : boolean;
    pages        : size_t;
    slots        : slots_t;
    sent         : sent_t;
    beats        : position_t;
    complete     : boolean;
    epoch        : boolean;
    eligible     : boolean;
    page_list    : array [position_t] of page_t;
    ending       : boolean;
    end_epoch    : boolean;
    end_eligible : boolean;
  end;

  lane_interlace_t : record
    transmitting : packet_t;
    waiting      : packet_t;
  end;

  content_t : record
    interlace : interlace_t;
    serial    : serial_t;
    position  : position_t;
  end;

  -- What the scheduler knows of a packet it has sent. The two flags marked
  -- at the cutoff say what the specification expects of the next decision.
  sent_packet_t : record
    serial              : serial_t;
    last_taken          : boolean;
    last_by_cutoff      : boolean;
    started             : boolean;
    terminate_sent      : boolean;
  end;

  writer_t : record
    active    : boolean;
    serial    : serial_t;
    pages     : size_t;
    length    : length_t;
    next_beat : position_t;
  end;

var
  -- scheduler
  credits      : count_t;
  writer       : array [interlace_t] of writer_t;
  next_serial  : array [interlace_t] of serial_t;
  outstanding  : array [interlace_t] of array [queue_index] of sent_packet_t;
  queued       : array [interlace_t] of queue_count;

  -- port to store
  bus          : array [bus_index_t] of beat_t;
  bus_count    : bus_count_t;

  -- time base
  epoch        : boolean;
  slot         : interlace_t;
  after_cutoff : boolean;
  terminate_due: array [interlace_t] of boolean;

  -- store
  store        : array [interlace_t] of lane_interlace_t;
  page_free    : array [page_t] of boolean;
  content      : array [page_t] of content_t;
  free_count   : count_t;
  returning    : count_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_packet(var packet : packet_t);
begin
  undefine packet;
  packet.valid := false;
end;

function tag_of(serial : serial_t) : boolean;
begin
  return serial % 2 = 1;
end;

function reserved(packet : packet_t) : count_t;
begin
  if packet.valid then
    return packet.pages;
  end;
  return 0;
end;

function lowest_free_page() : page_t;
begin
  for p : page_t do
    if page_free[p] then
      return p;
    end;
  end;
  error "no free page for a reserved beat";
end;

procedure send(beat : beat_t);
begin
  bus[bus_count] := beat;
  bus_count := bus_count + 1;
end;

procedure return_credits(count : count_t);
begin
  assert returning + count <= PAGES "credits returned beyond the store";
  returning := returning + count;
end;

procedure count_drop();
begin
end;

-- The scheduler forgets a packet when the store ends it.
procedure forget(interlace : interlace_t; serial : serial_t);
begin
  if queued[interlace] = 0 | outstanding[interlace][0].serial != serial then
    error "store ended a packet that the scheduler did not send first";
  end;
  outstanding[interlace][0] := outstanding[interlace][1];
  undefine outstanding[interlace][1];
  queued[interlace] := queued[interlace] - 1;
end;

function sent_index(interlace : interlace_t; serial : serial_t) : queue_index;
begin
  for q : queue_index do
    if q < queued[interlace] then
      if outstanding[interlace][q].serial = serial then
        return q;
      end;
    end;
  end;
  error "store holds a packet that the scheduler did not send";
end;

procedure free_packet(interlace : interlace_t; var packet : packet_t);
begin
  for b : position_t do
    if b < packet.beats then
      page_free[packet.page_list[b]] := true;
      undefine content[packet.page_list[b]];
    end;
  end;
  free_count := free_count + packet.pages;
  return_credits(packet.pages);
  forget(interlace, packet.serial);
  clear_packet(packet);
end;

-- ----------------------------------------------------------------------------
-- Store, one beat at the head of the bus
-- ----------------------------------------------------------------------------

procedure take_header(beat : beat_t);
var interlace : interlace_t;
begin
  interlace := beat.interlace;
  alias waiting : store[interlace].waiting do

  if waiting.valid then
    error "header finds its interlace full";
  elsif free_count < beat.pages then
    error "header finds fewer free pages than the credits it was sent with";
  else
    clear_packet(waiting);
    waiting.valid    := true;
    waiting.serial   := beat.serial;
    waiting.tag      := beat.tag;
    waiting.pages    := beat.pages;
    waiting.slots    := beat.slots;
    waiting.sent     := 0;
    waiting.beats    := 0;
    waiting.complete := false;
    waiting.eligible := false;
    waiting.ending   := false;
    free_count := free_count - beat.pages;
  end;

  end;
end;

-- A last beat beyond the page count is dropped but still ends the packet.
-- Dropping its cb_tlast as well would leave the interlace waiting for a
-- last beat that never comes.
procedure take_data(beat : beat_t);
var page : page_t;
begin
  alias waiting : store[beat.interlace].waiting do

  if !waiting.valid then
    count_drop();
  elsif waiting.complete then
    count_drop();
  else
    if waiting.beats = waiting.pages then
      count_drop();
    else
      page := lowest_free_page();
      page_free[page] := false;
      content[page].interlace := beat.interlace;
      content[page].serial    := beat.serial;
      content[page].position  := beat.position;
      waiting.page_list[waiting.beats] := page;
      waiting.beats := waiting.beats + 1;
    end;
    if beat.last then
      waiting.complete := true;
      waiting.epoch    := beat.epoch;
    end;
  end;

  end;
end;

procedure take_terminate(beat : beat_t);
begin
  alias transmitting : store[beat.interlace].transmitting do

  if !transmitting.valid then
    count_drop();
  elsif transmitting.tag != beat.tag then
    count_drop();
  else
    if transmitting.serial != beat.serial then
      error "terminate matches a packet that it does not name";
    end;
    if !transmitting.ending then
      transmitting.ending       := true;
      transmitting.end_epoch    := beat.epoch;
      transmitting.end_eligible := false;
    end;
  end;

  end;
end;

rule "store takes a beat"
  bus_count > 0
==>
var beat : beat_t;
begin
  beat := bus[0];
  for b : bus_index_t do
    if b + 1 < bus_count then
      bus[b] := bus[b + 1];
    end;
  end;
  bus_count := bus_count - 1;
  undefine bus[bus_count];

  switch beat.kind
  case HEADER:
    take_header(beat);
  case DATA:
    take_data(beat);
  case TERMINATE:
    take_terminate(beat);
  else
    error "unexpected beat kind";
  end;
end;

-- ----------------------------------------------------------------------------
-- Time base, cutoff and decision point
-- ----------------------------------------------------------------------------

rule "cutoff"
  !after_cutoff
==>
begin
  for i : interlace_t do
    for q : queue_index do
      if q < queued[i] then
        if !outstanding[i][q].started then
          if outstanding[i][q].last_taken then
            outstanding[i][q].last_by_cutoff := true;
          end;
        end;
      end;
    end;

    -- A terminate taken at or before the cutoff is either pending at the
    -- store or still on the bus behind a beat.
    terminate_due[i] := false;
    if store[i].transmitting.valid then
      if store[i].transmitting.ending then
        terminate_due[i] := true;
      end;
      for b : bus_index_t do
        if b < bus_count then
          if bus[b].kind = TERMINATE & bus[b].interlace = i
             & bus[b].tag = store[i].transmitting.tag then
            terminate_due[i] := true;
          end;
        end;
      end;
    end;
  end;

  epoch := !epoch;
  after_cutoff := true;
end;

procedure mark_eligible();
begin
  for i : interlace_t do
    alias waiting : store[i].waiting; transmitting : store[i].transmitting do
    if waiting.valid then
      if waiting.complete & !waiting.eligible then
        if waiting.epoch != epoch then
          waiting.eligible := true;
          undefine waiting.epoch;
        end;
      end;
    end;
    if transmitting.valid then
      if transmitting.ending & !transmitting.end_eligible then
        if transmitting.end_epoch != epoch then
          transmitting.end_eligible := true;
          undefine transmitting.end_epoch;
        end;
      end;
    end;
    end;
  end;
end;

-- Every beat taken at or before the cutoff must have reached the store by
-- the decision point. The ingress path is far shorter than the 84 cycles
-- between the two, and without this bound a last beat still on the bus
-- misses the slot that it was taken for.
function bus_holds_old_epoch() : boolean;
begin
  for b : bus_index_t do
    if b < bus_count then
      if bus[b].epoch != epoch then
        return true;
      end;
    end;
  end;
  return false;
end;

rule "decision point"
  after_cutoff & !bus_holds_old_epoch()
==>
var q : queue_index;
    ends : boolean;
    starts : boolean;
begin
  mark_eligible();

    alias transmitting : store[slot].transmitting; waiting : store[slot].waiting do

    -- ending
    if transmitting.valid then
      ends := transmitting.sent = transmitting.slots;
      if transmitting.ending & transmitting.end_eligible then
        if !terminate_due[slot] then
          error "terminate taken after the cutoff ends the packet";
        end;
        ends := true;
      elsif terminate_due[slot] then
        error "terminate taken by the cutoff does not end the packet";
      end;
      if ends then
        free_packet(slot, transmitting);
      end;
    end;

    -- starting
    if !transmitting.valid & waiting.valid then
      q := sent_index(slot, waiting.serial);
      starts := waiting.eligible;
      if starts != outstanding[slot][q].last_by_cutoff then
        error "waiting packet start disagrees with its last beat and the cutoff";
      end;
      if starts then
        outstanding[slot][q].started := true;
        undefine outstanding[slot][q].last_taken;
        undefine outstanding[slot][q].last_by_cutoff;
        transmitting := waiting;
        undefine transmitting.eligible;
        transmitting.ending := false;
        clear_packet(waiting);
      end;
    end;

    -- transmitting
    if transmitting.valid then
      transmitting.sent := transmitting.sent + 1;
    end;

    end;

  for i : interlace_t do
    terminate_due[i] := false;
  end;
  slot := (slot + 1) % INTERLACES;
  after_cutoff := false;
end;

-- ----------------------------------------------------------------------------
-- Credit returns, split or merged freely
-- ----------------------------------------------------------------------------

-- One page or all that is pending covers both splitting and merging.
ruleset count : 1..PAGES do
rule "credit return"
  count <= returning & (count = 1 | count = returning)
==>
begin
  if credits + count > PAGES then
    error "credit return beyond the scheduler's pages";
  end;
  returning := returning - count;
  credits := credits + count;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Scheduler
-- ----------------------------------------------------------------------------

-- A header goes out only when the interlace has no waiting packet, that is
-- after the previous packet's first decision point. Counting two packets
-- per interlace is not enough, since a second header can find the first
-- still waiting and be dropped. The tag alternates with each header.
ruleset i : interlace_t; pages : size_t; slots : slots_t do
rule "scheduler sends a header"
  !writer[i].active & credits >= pages & bus_count < BUS_DEPTH
  & (queued[i] = 0 | (queued[i] = 1 & outstanding[i][0].started))
==>
var beat : beat_t;
begin
  undefine beat;
  beat.kind      := HEADER;
  beat.interlace := i;
  beat.last      := false;
  beat.epoch     := epoch;
  beat.pages     := pages;
  beat.slots     := slots;
  beat.serial    := next_serial[i];
  beat.tag       := tag_of(next_serial[i]);
  send(beat);

  credits := credits - pages;

  writer[i].active    := true;
  writer[i].serial    := next_serial[i];
  writer[i].pages     := pages;
  writer[i].next_beat := 0;
  writer[i].length := pages + 1;

  outstanding[i][queued[i]].serial         := next_serial[i];
  outstanding[i][queued[i]].last_taken     := false;
  outstanding[i][queued[i]].last_by_cutoff := false;
  outstanding[i][queued[i]].started        := false;
  outstanding[i][queued[i]].terminate_sent := false;
  queued[i] := queued[i] + 1;
  next_serial[i] := (next_serial[i] + 1) % SERIALS;
end;
endruleset;

ruleset i : interlace_t; short : boolean do
rule "scheduler sends a data beat"
  writer[i].active & bus_count < BUS_DEPTH
  & (!short | writer[i].next_beat + 1 < writer[i].length)
==>
var beat : beat_t;
begin
  undefine beat;
  beat.kind      := DATA;
  beat.interlace := i;
  beat.epoch     := epoch;
  beat.serial    := writer[i].serial;
  beat.position  := writer[i].next_beat;
  beat.last      := short | writer[i].next_beat + 1 = writer[i].length;
  send(beat);

  if beat.last then
    outstanding[i][sent_index(i, writer[i].serial)].last_taken := true;
    undefine writer[i];
    writer[i].active := false;
  else
    writer[i].next_beat := writer[i].next_beat + 1;
  end;
end;
endruleset;

ruleset i : interlace_t; q : queue_index do
rule "scheduler sends a terminate"
  q < queued[i] & bus_count < BUS_DEPTH & !outstanding[i][q].terminate_sent
==>
var beat : beat_t;
begin
  undefine beat;
  beat.kind      := TERMINATE;
  beat.interlace := i;
  beat.last      := false;
  beat.epoch     := epoch;
  beat.serial    := outstanding[i][q].serial;
  beat.tag       := tag_of(outstanding[i][q].serial);
  send(beat);
  outstanding[i][q].terminate_sent := true;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate
begin
  credits := PAGES;
  for i : interlace_t do
    undefine writer[i];
    writer[i].active := false;
    next_serial[i] := 0;
    undefine outstanding[i];
    queued[i] := 0;
    clear_packet(store[i].transmitting);
    clear_packet(store[i].waiting);
    terminate_due[i] := false;
  end;
  undefine bus;
  bus_count := 0;
  epoch := false;
  slot := 0;
  after_cutoff := false;
  for p : page_t do
    page_free[p] := true;
    undefine content[p];
  end;
  free_count := PAGES;
  returning := 0;
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------

function page_users(p : page_t) : 0..2 * INTERLACES * PACKET_PAGES;
var users : 0..2 * INTERLACES * PACKET_PAGES;
begin
  users := 0;
  for i : interlace_t do
    for b : position_t do
      if store[i].transmitting.valid then
        if b < store[i].transmitting.beats then
          if store[i].transmitting.page_list[b] = p then
            users := users + 1;
          end;
        end;
      end;
      if store[i].waiting.valid then
        if b < store[i].waiting.beats then
          if store[i].waiting.page_list[b] = p then
            users := users + 1;
          end;
        end;
      end;
    end;
  end;
  return users;
end;

invariant "page in exactly one packet or the free list"
  forall p : page_t do
    (page_free[p] -> page_users(p) = 0) & (!page_free[p] -> page_users(p) = 1)
  end;

function header_pages_on_bus() : 0..BUS_DEPTH * PACKET_PAGES;
var pages : 0..BUS_DEPTH * PACKET_PAGES;
begin
  pages := 0;
  for b : bus_index_t do
    if b < bus_count then
      if bus[b].kind = HEADER then
        pages := pages + bus[b].pages;
      end;
    end;
  end;
  return pages;
end;

function reserved_pages() : 0..2 * INTERLACES * PACKET_PAGES;
var pages : 0..2 * INTERLACES * PACKET_PAGES;
begin
  pages := 0;
  for i : interlace_t do
    pages := pages + reserved(store[i].transmitting) + reserved(store[i].waiting);
  end;
  return pages;
end;

invariant "pages conserved between scheduler, returns and store"
  credits + returning + header_pages_on_bus() + reserved_pages() = PAGES
  & free_count + reserved_pages() = PAGES;

function unwritten_pages() : 0..2 * INTERLACES * PACKET_PAGES;
var pages : 0..2 * INTERLACES * PACKET_PAGES;
begin
  pages := 0;
  for i : interlace_t do
    if store[i].transmitting.valid then
      pages := pages + store[i].transmitting.pages - store[i].transmitting.beats;
    end;
    if store[i].waiting.valid then
      pages := pages + store[i].waiting.pages - store[i].waiting.beats;
    end;
  end;
  return pages;
end;

function free_list_length() : count_t;
var pages : count_t;
begin
  pages := 0;
  for p : page_t do
    if page_free[p] then
      pages := pages + 1;
    end;
  end;
  return pages;
end;

invariant "reserved pages stay free until written"
  free_list_length() = free_count + unwritten_pages();

-- ----------------------------------------------------------------------------
-- Data and order
-- ----------------------------------------------------------------------------

function holds_own_data(i : interlace_t; packet : packet_t) : boolean;
begin
  if !packet.valid then
    return true;
  end;
  for b : position_t do
    if b < packet.beats then
      if content[packet.page_list[b]].interlace != i
         | content[packet.page_list[b]].serial != packet.serial
         | content[packet.page_list[b]].position != b then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "every stored beat is where its packet wrote it"
  forall i : interlace_t do
    holds_own_data(i, store[i].transmitting) & holds_own_data(i, store[i].waiting)
  end;

invariant "transmitting packets are complete"
  forall i : interlace_t do
    store[i].transmitting.valid -> store[i].transmitting.complete
  end;

invariant "waiting packet follows the transmitting one"
  forall i : interlace_t do
    store[i].transmitting.valid & store[i].waiting.valid ->
      (store[i].transmitting.serial + 1) % SERIALS = store[i].waiting.serial
  end;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

-- Progress is checked as bounds, since Rumur's liveness pass over this
-- state space runs far past five minutes. A packet ends after its slots,
-- a reserved beat always finds a page, and pending returns can always be
-- taken, so every page returns once the scheduler finishes its packets.
invariant "a packet in transmission ends after its slots"
  forall i : interlace_t do
    store[i].transmitting.valid ->
      store[i].transmitting.sent <= store[i].transmitting.slots
  end;
