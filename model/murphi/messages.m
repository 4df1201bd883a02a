-- Freesia-TM buffer messages

-- Two receive lanes feed one queue that one transmit lane drains. Lane 0
-- sends PACKETS_PER_LANE packets of one or two cells and lane 1 one
-- packet of one cell. The buffer has four cells: the pointer cache holds
-- two and the free list starts with one block, a carrier listing one more
-- cell. FAULTS double errors and SCRUBS scrub reads may happen anywhere.
-- The last three constants choose the specification's rule (true) or the
-- variant that the run script expects to fail.
const
  NUM_CELLS: 4;
  NUM_RX: 2;
  PACKETS_PER_LANE: 1;
  NUM_PACKETS: 2;
  MAX_CELLS: 2;
  CACHE_DEPTH: 2;
  NUM_BLOCKS: 1;
  LINK_ENTRIES: 2;
  QUEUE_LIMIT: 3;
  FAULTS: 1;
  SCRUBS: 1;
  ANSWER_AT_DEQUEUE: true;
  SPILL_WAITS_FOR_REFILL: true;
  REFILL_WAITS_FOR_SPILL: true;

type
  cell_t: 0..NUM_CELLS-1;
  link_t: 0..NUM_CELLS;
  lane_t: 0..NUM_RX-1;
  packet_t: 0..NUM_PACKETS;
  size_t: 1..MAX_CELLS;
  index_t: 0..MAX_CELLS-1;
  entry_t: 0..LINK_ENTRIES-1;

  owner_kind_t: enum { FREE, RX, QUEUED, TX, RETURNING };
  owner_t: record
    kind: owner_kind_t;
    lane: lane_t;
  end;

  -- One cell as the banks hold it: packet data with the next-cell link,
  -- the next-packet field in the side words, and a free-list block in the
  -- data words of banks 4 and 5
  word_t: record
    packet: packet_t;
    index: index_t;
    next_cell: link_t;
    next_packet: link_t;
    next_size: size_t;
    block_link: cell_t;
    block_cell: cell_t;
  end;

  part_t: enum { DATA_PART, SIDE_PART };

  side_t: record
    next_packet: link_t;
    next_size: size_t;
  end;

  rx_state_t: enum { RX_IDLE, RX_NEXT, RX_WRITE, RX_WAIT, RX_FREE, RX_DONE };
  rx_t: record
    state: rx_state_t;
    sent: 0..PACKETS_PER_LANE;
    spare: link_t;
    packet: packet_t;
    size: size_t;
    cells: array [index_t] of link_t;
    count: 0..MAX_CELLS;
  end;

  message_t: record
    valid: boolean;
    cell: link_t;
    size: size_t;
    packet: packet_t;
    ok: boolean;
  end;

  pending_t: record
    valid: boolean;
    written: boolean;
    cell: cell_t;
    next_packet: cell_t;
    next_size: size_t;
    free_held: boolean;
  end;

  port_op_t: enum { PORT_IDLE, PORT_WRITE, PORT_READ };
  port_t: record
    op: port_op_t;
    cell: cell_t;
    link: cell_t;
    listed: cell_t;
  end;

  refill_state_t: enum { REFILL_IDLE, REFILL_A, REFILL_B };

  block_rsp_t: record
    valid: boolean;
    bad: boolean;
    link: cell_t;
    listed: cell_t;
  end;

  queue_t: record
    empty: boolean;
    head: cell_t;
    head_size: size_t;
    head_known: boolean;
    tail: cell_t;
    count: 0..QUEUE_LIMIT;
  end;

  expect_t: record
    use: boolean;
    cell: cell_t;
  end;

  tx_state_t: enum { TX_IDLE, TX_READ, TX_FREE };
  tx_t: record
    state: tx_state_t;
    packet: packet_t;
    cell: cell_t;
    index: index_t;
    size: size_t;
    next_cell: link_t;
  end;

  scrub_state_t: enum { SCRUB_IDLE, SCRUB_HOLD };
  scrub_t: record
    state: scrub_state_t;
    cell: cell_t;
    part: part_t;
    dirty: boolean;
    stale: boolean;
    copy: side_t;
  end;

var
  memory: array [cell_t] of word_t;
  owner: array [cell_t] of owner_t;

  rx: array [lane_t] of rx_t;
  enq: array [lane_t] of message_t;
  enq_rsp: array [lane_t] of message_t;
  rx_free: array [lane_t] of message_t;

  cached: array [cell_t] of boolean;
  cache_count: 0..CACHE_DEPTH;
  list_head: cell_t;
  list_count: 0..NUM_BLOCKS+1;
  reserved: 0..2;
  refill: refill_state_t;
  port4: port_t;
  port5: port_t;
  block_rsp: block_rsp_t;
  pending: array [entry_t] of pending_t;
  queue: queue_t;
  expect: array [0..1] of expect_t;
  expect_count: 0..2;

  pkt: message_t;
  tx: tx_t;
  tx_link: message_t;
  tx_free: message_t;

  scrub: scrub_t;
  scrubs: 0..SCRUBS;

  order: array [0..NUM_PACKETS-1] of packet_t;
  order_count: 0..NUM_PACKETS;
  faults: 0..FAULTS;

-- Empty a message

procedure empty_message(var m: message_t);
begin
  m.valid := false;
  undefine m.cell;
  undefine m.size;
  undefine m.packet;
  undefine m.ok;
end;

procedure clear_port(var p: port_t);
begin
  p.op := PORT_IDLE;
  undefine p.cell;
  undefine p.link;
  undefine p.listed;
end;

procedure clear_block_rsp();
begin
  block_rsp.valid := false;
  undefine block_rsp.bad;
  undefine block_rsp.link;
  undefine block_rsp.listed;
end;

-- Move a cell between parties

procedure take(c: cell_t; old_kind: owner_kind_t; new_kind: owner_kind_t);
begin
  if owner[c].kind != old_kind then
    error "cell changes hands from a party that does not own it";
  endif;
  owner[c].kind := new_kind;
  undefine owner[c].lane;
end;

-- Record a write for the scrubber's cancellation, as the bank does for
-- every requester but the scrubber
procedure mark_write(c: cell_t; p: part_t);
begin
  if scrub.state = SCRUB_HOLD & scrub.cell = c & scrub.part = p then
    scrub.dirty := true;
  endif;
end;

-- Give a free cell's words one fixed value, since no party reads them.
-- A scrub write-back still due on the cell writes back what the banks hold
-- anyway, so it is no longer compared.
procedure clear_word(c: cell_t);
begin
  if scrub.state = SCRUB_HOLD & scrub.cell = c then
    scrub.stale := true;
  endif;
  memory[c].packet := 0;
  memory[c].index := 0;
  memory[c].next_cell := NUM_CELLS;
  memory[c].next_packet := NUM_CELLS;
  memory[c].next_size := 1;
  memory[c].block_link := 0;
  memory[c].block_cell := 0;
end;

-- Keep the pointer cache

-- Hold the cache as a set, so that any order of use is covered
procedure cache_push(c: cell_t);
begin
  assert cache_count < CACHE_DEPTH "cache overflow";
  assert !cached[c] "cell twice in the cache";
  cached[c] := true;
  cache_count := cache_count + 1;
end;

procedure cache_take(c: cell_t);
begin
  assert cached[c] "cell taken that is not cached";
  cached[c] := false;
  cache_count := cache_count - 1;
end;

function first_cached(): cell_t;
begin
  for c: cell_t do
    if cached[c] then
      return c;
    endif;
  endfor;
  error "no cached cell";
end;

function buffer_empty(): boolean;
begin
  return cache_count = 0 & list_count = 0;
end;

function pending_for(c: cell_t): link_t;
begin
  for e: entry_t do
    if pending[e].valid & !pending[e].written & pending[e].cell = c then
      return e;
    endif;
  endfor;
  return NUM_CELLS;
end;

-- Take a returned cell into the cache, or spill it as a block carrier
-- with one cached cell listed; false while neither is possible. A spill
-- waits while a refill is out, because it would push a block whose link
-- names the block being read.
function accept_free(c: cell_t): boolean;
var listed: cell_t;
begin
  if cache_count + reserved < CACHE_DEPTH then
    take(c, RETURNING, FREE);
    clear_word(c);
    cache_push(c);
    return true;
  endif;
  if port4.op = PORT_IDLE & port5.op = PORT_IDLE & cache_count >= 1
     & (refill = REFILL_IDLE | !SPILL_WAITS_FOR_REFILL) then
    take(c, RETURNING, FREE);
    clear_word(c);
    listed := first_cached();
    cache_take(listed);
    port4.op := PORT_WRITE;
    port4.cell := c;
    port4.listed := listed;
    if list_count > 0 then
      port4.link := list_head;
    else
      port4.link := 0;
    endif;
    port5 := port4;
    list_head := c;
    list_count := list_count + 1;
    return true;
  endif;
  return false;
end;

-- Follow the ghost order of the queue

procedure order_push(p: packet_t);
begin
  assert order_count < NUM_PACKETS "order overflow";
  order[order_count] := p;
  order_count := order_count + 1;
end;

procedure order_pop(var p: packet_t);
begin
  assert order_count > 0 "packet sent that was never queued";
  p := order[0];
  for i: 0..NUM_PACKETS-2 do
    if i + 1 < order_count then
      order[i] := order[i + 1];
    endif;
  endfor;
  order_count := order_count - 1;
  undefine order[order_count];
end;

function packets_of(l: lane_t): 1..PACKETS_PER_LANE;
begin
  return (l = 0 ? PACKETS_PER_LANE : 1);
end;

function finished(): boolean;
begin
  for l: lane_t do
    if rx[l].state != RX_DONE | enq[l].valid | enq_rsp[l].valid | rx_free[l].valid then
      return false;
    endif;
  endfor;
  return !pkt.valid & tx.state = TX_IDLE & !tx_link.valid & !tx_free.valid
         & expect_count = 0 & order_count = 0;
end;

startstate "reset"
begin
  -- Leave memory and the free list as the initialisation pass does
  scrub.state := SCRUB_IDLE;
  undefine scrub.cell;
  undefine scrub.part;
  undefine scrub.dirty;
  undefine scrub.stale;
  undefine scrub.copy;
  for c: cell_t do
    clear_word(c);
    owner[c].kind := FREE;
    undefine owner[c].lane;
  endfor;
  for c: cell_t do
    cached[c] := c < CACHE_DEPTH;
  endfor;
  cache_count := CACHE_DEPTH;
  for b: 0..NUM_BLOCKS-1 do
    memory[CACHE_DEPTH + 2 * b].block_cell := CACHE_DEPTH + 2 * b + 1;
    if b < NUM_BLOCKS - 1 then
      memory[CACHE_DEPTH + 2 * b].block_link := CACHE_DEPTH + 2 * b + 2;
    endif;
  endfor;
  list_head := CACHE_DEPTH;
  list_count := NUM_BLOCKS;
  reserved := 0;
  refill := REFILL_IDLE;
  clear_port(port4);
  clear_port(port5);
  clear_block_rsp();

  -- Empty lanes, tables and channels
  for l: lane_t do
    rx[l].state := RX_IDLE;
    rx[l].sent := 0;
    rx[l].spare := NUM_CELLS;
    undefine rx[l].packet;
    undefine rx[l].size;
    undefine rx[l].cells;
    undefine rx[l].count;
    empty_message(enq[l]);
    empty_message(enq_rsp[l]);
    empty_message(rx_free[l]);
  endfor;
  for e: entry_t do
    pending[e].valid := false;
    undefine pending[e].written;
    undefine pending[e].cell;
    undefine pending[e].next_packet;
    undefine pending[e].next_size;
    undefine pending[e].free_held;
  endfor;
  queue.empty := true;
  undefine queue.head;
  undefine queue.head_size;
  undefine queue.head_known;
  undefine queue.tail;
  queue.count := 0;
  undefine expect;
  expect_count := 0;
  empty_message(pkt);
  tx.state := TX_IDLE;
  undefine tx.packet;
  undefine tx.cell;
  undefine tx.index;
  undefine tx.size;
  undefine tx.next_cell;
  empty_message(tx_link);
  empty_message(tx_free);
  undefine order;
  order_count := 0;
  faults := 0;
  scrubs := 0;
end;

------------------------------------------------------------------------
-- Receive lanes, and the queue manager's side of their messages
------------------------------------------------------------------------

ruleset l: lane_t do

  -- Grant a cell from the cache to a lane that asks for a spare
  ruleset c: cell_t do
  rule "queue manager grants a cell"
    rx[l].spare = NUM_CELLS & rx[l].state != RX_DONE & cached[c]
  ==>
  begin
    cache_take(c);
    if owner[c].kind != FREE then
      error "cell granted that is not free";
    endif;
    owner[c].kind := RX;
    owner[c].lane := l;
    rx[l].spare := c;
  end;
  endruleset;

  -- Start a packet of one or two cells, or drop it when no cell is left
  ruleset size: size_t do
    rule "receive lane starts a packet"
      rx[l].state = RX_IDLE & rx[l].sent < packets_of(l) & (l = 0 | size = 1)
      & (rx[l].spare != NUM_CELLS | (buffer_empty()))
    ==>
    begin
      if rx[l].spare = NUM_CELLS then
        rx[l].sent := rx[l].sent + 1;
        rx[l].state := (rx[l].sent = packets_of(l) ? RX_DONE : RX_IDLE);
      else
        rx[l].packet := l * PACKETS_PER_LANE + rx[l].sent + 1;
        rx[l].size := size;
        rx[l].cells[0] := rx[l].spare;
        rx[l].cells[1] := NUM_CELLS;
        rx[l].spare := NUM_CELLS;
        if size = 1 then
          rx[l].state := RX_WRITE;
        else
          rx[l].state := RX_NEXT;
        endif;
      endif;
    end;
  endruleset;

  -- Take the spare as the second cell, so the first cell's link is known
  rule "receive lane takes a second cell"
    rx[l].state = RX_NEXT
    & (rx[l].spare != NUM_CELLS | (buffer_empty()))
  ==>
  begin
    if rx[l].spare = NUM_CELLS then
      rx[l].size := 1;
      rx[l].count := 0;
      rx[l].state := RX_FREE;
    else
      rx[l].cells[1] := rx[l].spare;
      rx[l].spare := NUM_CELLS;
      rx[l].state := RX_WRITE;
    endif;
  end;

  -- Write the packet's cells with their next-cell links, then enqueue.
  -- The beats of one cell meet other requests in the pipeline model.
  rule "receive lane writes the packet"
    rx[l].state = RX_WRITE & !enq[l].valid
  ==>
  var c: cell_t;
  begin
    for i: index_t do
      if i < rx[l].size then
        c := rx[l].cells[i];
        if owner[c].kind != RX | owner[c].lane != l then
          error "lane writes a cell it does not own";
        endif;
        memory[c].packet := rx[l].packet;
        memory[c].index := i;
        if i = 0 then
          memory[c].next_cell := rx[l].cells[1];
          memory[c].next_packet := NUM_CELLS;
          memory[c].next_size := 1;
          memory[c].block_link := 0;
          memory[c].block_cell := 0;
          mark_write(c, SIDE_PART);
        else
          memory[c].next_cell := NUM_CELLS;
        endif;
        mark_write(c, DATA_PART);
      endif;
    endfor;
    undefine rx[l].count;
    enq[l].valid := true;
    enq[l].cell := rx[l].cells[0];
    enq[l].size := rx[l].size;
    enq[l].packet := rx[l].packet;
    rx[l].state := RX_WAIT;
  end;

  rule "receive lane takes the enqueue answer"
    enq_rsp[l].valid
  ==>
  begin
    if rx[l].state != RX_WAIT then
      error "enqueue answer reaches a lane that is not waiting";
    endif;
    if enq_rsp[l].ok then
      rx[l].sent := rx[l].sent + 1;
      rx[l].state := (rx[l].sent = packets_of(l) ? RX_DONE : RX_IDLE);
      undefine rx[l].packet;
      undefine rx[l].size;
      undefine rx[l].cells;
    else
      rx[l].count := 0;
      rx[l].state := RX_FREE;
    endif;
    empty_message(enq_rsp[l]);
  end;

  -- Return the cells of a dropped packet
  rule "receive lane frees a cell"
    rx[l].state = RX_FREE & !rx_free[l].valid
  ==>
  var c: cell_t;
  begin
    c := rx[l].cells[rx[l].count];
    if owner[c].kind != RX | owner[c].lane != l then
      error "lane frees a cell it does not own";
    endif;
    take(c, RX, RETURNING);
    rx_free[l].valid := true;
    rx_free[l].cell := c;
    if rx[l].count + 1 = rx[l].size then
      rx[l].sent := rx[l].sent + 1;
      rx[l].state := (rx[l].sent = packets_of(l) ? RX_DONE : RX_IDLE);
      undefine rx[l].packet;
      undefine rx[l].size;
      undefine rx[l].cells;
      undefine rx[l].count;
    else
      rx[l].count := rx[l].count + 1;
    endif;
  end;

  rule "queue manager refuses an enqueue over the limit"
    enq[l].valid & !enq_rsp[l].valid & queue.count + enq[l].size > QUEUE_LIMIT
  ==>
  begin
    enq_rsp[l].valid := true;
    enq_rsp[l].ok := false;
    empty_message(enq[l]);
  end;

  -- Accept an enqueue; a queue with a tail needs a free pending-link entry
  ruleset e: entry_t do
    rule "queue manager accepts an enqueue"
      enq[l].valid & !enq_rsp[l].valid & queue.count + enq[l].size <= QUEUE_LIMIT
      & (queue.empty | !pending[e].valid)
    ==>
    begin
      if rx[l].state != RX_WAIT then
        error "enqueue from a lane that is not waiting";
      endif;
      for i: index_t do
        if i < enq[l].size then
          take(rx[l].cells[i], RX, QUEUED);
        endif;
      endfor;
      if queue.empty then
        queue.empty := false;
        queue.head := enq[l].cell;
        queue.head_size := enq[l].size;
        queue.head_known := true;
      else
        pending[e].valid := true;
        pending[e].written := false;
        pending[e].cell := queue.tail;
        pending[e].next_packet := enq[l].cell;
        pending[e].next_size := enq[l].size;
        pending[e].free_held := false;
      endif;
      queue.tail := enq[l].cell;
      queue.count := queue.count + enq[l].size;
      order_push(enq[l].packet);
      enq_rsp[l].valid := true;
      enq_rsp[l].ok := true;
      empty_message(enq[l]);
    end;
  endruleset;

  rule "queue manager takes a free from a receive lane"
    rx_free[l].valid
  ==>
  begin
    if pending_for(rx_free[l].cell) != NUM_CELLS then
      error "receive lane frees a cell with a pending link write";
    endif;
    if accept_free(rx_free[l].cell) then
      empty_message(rx_free[l]);
    endif;
  end;

endruleset;

------------------------------------------------------------------------
-- Queue manager: link writes, frees and the free list
------------------------------------------------------------------------

ruleset e: entry_t do

  -- Write the next-packet field once the side words are selected in every bank
  rule "banks write a next-packet link"
    pending[e].valid & !pending[e].written
  ==>
  var c: cell_t;
  begin
    c := pending[e].cell;
    if owner[c].kind = FREE | owner[c].kind = RX then
      error "link write lands on a cell that was reused";
    endif;
    memory[c].next_packet := pending[e].next_packet;
    memory[c].next_size := pending[e].next_size;
    mark_write(c, SIDE_PART);
    if pending[e].free_held then
      pending[e].written := true;
    else
      pending[e].valid := false;
      undefine pending[e].written;
      undefine pending[e].cell;
      undefine pending[e].next_packet;
      undefine pending[e].next_size;
      undefine pending[e].free_held;
    endif;
  end;

  -- Release a held free after its link write has retired
  rule "queue manager releases a held free"
    pending[e].valid & pending[e].written
  ==>
  begin
    if accept_free(pending[e].cell) then
      pending[e].valid := false;
      undefine pending[e].written;
      undefine pending[e].cell;
      undefine pending[e].next_packet;
      undefine pending[e].next_size;
      undefine pending[e].free_held;
    endif;
  end;

endruleset;

rule "queue manager takes a free from the transmit lane"
  tx_free.valid
==>
var e: link_t;
begin
  e := pending_for(tx_free.cell);
  if e != NUM_CELLS then
    -- Hold the free until the link write retires
    if pending[e].free_held then
      error "cell freed twice while its link write is pending";
    endif;
    pending[e].free_held := true;
    empty_message(tx_free);
  elsif accept_free(tx_free.cell) then
    empty_message(tx_free);
  endif;
end;

-- Serve the queue manager's block requests, one request register per
-- bank, so a block read is never selected ahead of the write before it
rule "bank 4 serves the queue manager"
  port4.op != PORT_IDLE
==>
var c: cell_t;
begin
  c := port4.cell;
  if port4.op = PORT_WRITE then
    if owner[c].kind != FREE then
      error "block write lands on a cell in use";
    endif;
    memory[c].block_cell := port4.listed;
    memory[c].block_link := port4.link;
    mark_write(c, DATA_PART);
  else
    if block_rsp.valid then
      error "block response while one is outstanding";
    endif;
    block_rsp.valid := true;
    block_rsp.bad := false;
    block_rsp.listed := memory[c].block_cell;
    block_rsp.link := memory[c].block_link;
  endif;
  clear_port(port4);
end;

rule "bank 5 serves the queue manager"
  port5.op != PORT_IDLE
==>
var c: cell_t;
begin
  c := port5.cell;
  if port5.op = PORT_WRITE then
    if owner[c].kind != FREE then
      error "block copy write lands on a cell in use";
    endif;
    mark_write(c, DATA_PART);
  else
    if block_rsp.valid then
      error "block response while one is outstanding";
    endif;
    block_rsp.valid := true;
    block_rsp.bad := false;
    block_rsp.listed := memory[c].block_cell;
    block_rsp.link := memory[c].block_link;
  endif;
  clear_port(port5);
end;

-- Flag a block copy as uncorrectable, within the fault budget
rule "bank flags a block read as uncorrectable"
  block_rsp.valid & !block_rsp.bad & faults < FAULTS
==>
begin
  block_rsp.bad := true;
  faults := faults + 1;
end;

-- Refill when the cache has room for a whole block, and keep that room.
-- Both copies of a spilled block must be written first, or the bank 5
-- write could land on the carrier after it has been handed out.
rule "queue manager starts a refill"
  refill = REFILL_IDLE & list_count > 0 & port4.op = PORT_IDLE
  & (port5.op = PORT_IDLE | !REFILL_WAITS_FOR_SPILL)
  & cache_count + 2 <= CACHE_DEPTH
==>
begin
  port4.op := PORT_READ;
  port4.cell := list_head;
  reserved := 2;
  refill := REFILL_A;
end;

rule "queue manager takes a block"
  block_rsp.valid
==>
var c: cell_t;
begin
  if refill = REFILL_IDLE then
    error "block response with no refill outstanding";
  endif;
  c := list_head;
  if block_rsp.bad & refill = REFILL_A then
    -- Read the copy in bank 5
    if port5.op = PORT_IDLE then
      port5.op := PORT_READ;
      port5.cell := c;
      refill := REFILL_B;
      clear_block_rsp();
    endif;
  elsif block_rsp.bad then
    -- End the list: the cells behind are lost until reset
    list_count := 0;
    undefine list_head;
    reserved := 0;
    refill := REFILL_IDLE;
    clear_block_rsp();
  else
    reserved := 0;
    if owner[c].kind != FREE | owner[block_rsp.listed].kind != FREE then
      error "block lists a cell that is not free";
    endif;
    cache_push(c);
    cache_push(block_rsp.listed);
    list_count := list_count - 1;
    if list_count > 0 then
      list_head := block_rsp.link;
    else
      undefine list_head;
    endif;
    refill := REFILL_IDLE;
    clear_block_rsp();
  endif;
end;

------------------------------------------------------------------------
-- Queue manager: dequeue and link answers
------------------------------------------------------------------------

rule "scheduler dequeues the head packet"
  !queue.empty & queue.head_known & !pkt.valid & expect_count < 2
==>
var e: link_t;
begin
  pkt.valid := true;
  pkt.cell := queue.head;
  pkt.size := queue.head_size;
  queue.count := queue.count - queue.head_size;
  e := pending_for(queue.head);
  expect[expect_count].cell := queue.head;
  if queue.head = queue.tail then
    assert e = NUM_CELLS "link write pending for the tail";
    queue.empty := true;
    undefine queue.head;
    undefine queue.head_size;
    undefine queue.head_known;
    undefine queue.tail;
    expect[expect_count].use := false;
  elsif e != NUM_CELLS & ANSWER_AT_DEQUEUE then
    -- Take the new head from the pending entry
    queue.head := pending[e].next_packet;
    queue.head_size := pending[e].next_size;
    expect[expect_count].use := false;
  else
    queue.head_known := false;
    undefine queue.head;
    undefine queue.head_size;
    expect[expect_count].use := true;
  endif;
  expect_count := expect_count + 1;
end;

rule "queue manager takes a link answer"
  tx_link.valid
==>
var e: link_t;
begin
  if expect_count = 0 then
    error "link answer that nobody expects";
  endif;
  if expect[0].use then
    if queue.empty | queue.head_known then
      error "link answer for a queue that is not waiting";
    endif;
    e := pending_for(expect[0].cell);
    if e != NUM_CELLS & !ANSWER_AT_DEQUEUE then
      -- Answer from the entry still pending, as the variant does
      queue.head := pending[e].next_packet;
      queue.head_size := pending[e].next_size;
      queue.head_known := true;
    elsif !tx_link.ok then
      -- End the queue: the packets behind are lost until reset
      queue.empty := true;
      undefine queue.head;
      undefine queue.head_size;
      undefine queue.head_known;
      undefine queue.tail;
      queue.count := 0;
      order_count := 0;
      undefine order;
    else
      if tx_link.cell = NUM_CELLS then
        error "link read before its write landed";
      endif;
      queue.head := tx_link.cell;
      queue.head_size := tx_link.size;
      queue.head_known := true;
    endif;
  endif;
  expect[0] := expect[1];
  undefine expect[1];
  expect_count := expect_count - 1;
  empty_message(tx_link);
end;

------------------------------------------------------------------------
-- Transmit lane
------------------------------------------------------------------------

rule "transmit lane takes a packet"
  pkt.valid & tx.state = TX_IDLE
==>
var p: packet_t;
begin
  order_pop(p);
  tx.packet := p;
  tx.cell := pkt.cell;
  tx.index := 0;
  tx.size := pkt.size;
  tx.state := TX_READ;
  empty_message(pkt);
end;

-- Read a cell and hold it to what the receive lane wrote; a first cell
-- may find both copies of its next-packet field flagged
ruleset bad: boolean do
  rule "transmit lane reads a cell"
    tx.state = TX_READ & (!bad | (tx.index = 0 & faults < FAULTS))
    & (tx.index != 0 | !tx_link.valid)
  ==>
  var c: cell_t;
  begin
    c := tx.cell;
    take(c, QUEUED, TX);
    if memory[c].packet != tx.packet | memory[c].index != tx.index then
      error "cell read back differs from the packet written";
    endif;
    if tx.index + 1 < tx.size then
      tx.next_cell := memory[c].next_cell;
    endif;
    if tx.index = 0 then
      -- Return the next-packet field of every packet, in order
      tx_link.valid := true;
      tx_link.ok := !bad;
      if bad then
        faults := faults + 1;
      else
        tx_link.cell := memory[c].next_packet;
        tx_link.size := memory[c].next_size;
      endif;
    endif;
    tx.state := TX_FREE;
  end;
endruleset;

rule "transmit lane frees a cell"
  tx.state = TX_FREE & !tx_free.valid
==>
var c: cell_t;
begin
  c := tx.cell;
  take(c, TX, RETURNING);
  tx_free.valid := true;
  tx_free.cell := c;
  if tx.index + 1 < tx.size then
    tx.cell := tx.next_cell;
    tx.index := tx.index + 1;
    undefine tx.next_cell;
    tx.state := TX_READ;
  else
    tx.state := TX_IDLE;
    undefine tx.packet;
    undefine tx.cell;
    undefine tx.index;
    undefine tx.size;
    undefine tx.next_cell;
  endif;
end;

------------------------------------------------------------------------
-- Scrubber
------------------------------------------------------------------------

-- Scrub the side words of the cells that link writes aim at. Data words
-- meet the scrubber in the pipeline model.
ruleset c: cell_t do
  rule "scrubber reads a word"
    scrubs < SCRUBS & scrub.state = SCRUB_IDLE
    & (pending_for(c) != NUM_CELLS | (!queue.empty & queue.tail = c))
  ==>
  begin
    scrubs := scrubs + 1;
    scrub.state := SCRUB_HOLD;
    scrub.cell := c;
    scrub.part := SIDE_PART;
    scrub.dirty := false;
    scrub.stale := false;
    scrub.copy.next_packet := memory[c].next_packet;
    scrub.copy.next_size := memory[c].next_size;
  end;
endruleset;

-- Write the corrected word back unless the bank has cancelled it
rule "scrubber writes back a corrected word"
  scrub.state = SCRUB_HOLD
==>
var c: cell_t;
begin
  c := scrub.cell;
  if !scrub.dirty & !scrub.stale then
    if memory[c].next_packet != scrub.copy.next_packet
       | memory[c].next_size != scrub.copy.next_size then
      error "scrub write-back overwrites a newer link";
    endif;
    memory[c].next_packet := scrub.copy.next_packet;
    memory[c].next_size := scrub.copy.next_size;
  endif;
  scrub.state := SCRUB_IDLE;
  undefine scrub.cell;
  undefine scrub.part;
  undefine scrub.dirty;
  undefine scrub.stale;
  undefine scrub.copy;
end;

------------------------------------------------------------------------
-- Properties
------------------------------------------------------------------------

invariant "every cached cell is free"
  forall c: cell_t do
    cached[c] -> owner[c].kind = FREE
  endforall;

-- Leave the finished state enabled, so that any other state without a
-- next state is reported as a deadlock
rule "traffic has finished"
  finished()
==>
begin
end;
