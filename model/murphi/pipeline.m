-- Freesia-TM bank pipeline

-- Banks 2 and 3 are modelled cycle by cycle, since copy A of a
-- next-packet field spans banks 2 to 4 and two of its words are enough to
-- read half old and half new. Cell 0 is the queue's only packet and
-- cell 1 the packet that joins behind it. Receive lane 0 and transmit
-- lane 0 are modelled. Any slot not used for these two cells may be
-- taken by its owner for a cell outside the model. The constants choose
-- the specification's rule (true) or the variant that the run script
-- expects to fail.
const
  ANSWER_AT_DEQUEUE: true;
  ONE_SCRUB_PER_BANK: true;
  HOLD_FREES: true;
  FREE_DELAY: 4;

type
  bank_t: 0..1;
  cell_t: 0..1;
  frame_t: 0..7;
  op_t: enum { OP_READ, OP_WRITE, OP_SIDE };
  tag_t: enum { TAG_RX, TAG_TX, TAG_QM, TAG_SCRUB };

  -- Word contents: as the receive lane wrote it with a zero next-packet
  -- field, with the link to cell 1, or a later packet's data
  value_t: enum { OLD, LINK, NEW };

  stage_t: record
    valid: boolean;
    op: op_t;
    tag: tag_t;
    addr: cell_t;
    value: value_t;
  end;

  bank_state_t: record
    iss: stage_t;
    ram: stage_t;
    cap: stage_t;
    cor: stage_t;
    scrub_addr: cell_t;
    scrub_dirty: boolean;
  end;

  scrub_state_t: enum { SCRUB_IDLE, SCRUB_READ, SCRUB_WRITE };
  scrub_t: record
    state: scrub_state_t;
    addr: cell_t;
    value: value_t;
  end;

  tx_state_t: enum { TX_IDLE, TX_WAIT, TX_READ, TX_DONE };
  rx_state_t: enum { RX_IDLE, RX_WRITE, RX_DONE };
  owner_t: enum { QUEUED, TX, HELD, FREE, RX };

var
  frame: frame_t;
  bank: array [bank_t] of bank_state_t;
  memory: array [bank_t] of array [cell_t] of value_t;

  -- Queue manager
  joined: boolean;
  queue_empty: boolean;
  head_known: boolean;
  pending: boolean;
  pending_done: array [bank_t] of boolean;
  free_held: boolean;
  expect_valid: boolean;
  expect_use: boolean;
  owner: owner_t;

  -- Transmit lane 0
  tx_state: tx_state_t;
  tx_selected: array [bank_t] of boolean;
  tx_word: array [bank_t] of stage_t;
  tx_free_timer: 0..FREE_DELAY;
  tx_link_valid: boolean;
  tx_link: array [bank_t] of value_t;

  -- Receive lane 0
  rx_state: rx_state_t;
  rx_written: array [bank_t] of boolean;

  scrub: array [bank_t] of scrub_t;

-- Clear a pipeline stage

procedure empty_stage(var s: stage_t);
begin
  s.valid := false;
  undefine s.op;
  undefine s.tag;
  undefine s.addr;
  undefine s.value;
end;

-- Ports of each bank: bank index b is bank b + 2 of the buffer

function slot_owner(b: bank_t; t: frame_t): 0..7;
begin
  return (b + 2 + 8 - t) % 8;
end;

function link_word_ok(v: value_t): boolean;
begin
  return v = LINK;
end;

startstate "after the first packet is queued"
begin
  frame := 0;
  for b: bank_t do
    empty_stage(bank[b].iss);
    empty_stage(bank[b].ram);
    empty_stage(bank[b].cap);
    empty_stage(bank[b].cor);
    undefine bank[b].scrub_addr;
    undefine bank[b].scrub_dirty;
    for c: cell_t do
      memory[b][c] := OLD;
    endfor;
    pending_done[b] := false;
    tx_selected[b] := false;
    empty_stage(tx_word[b]);
    undefine tx_link[b];
    rx_written[b] := false;
    scrub[b].state := SCRUB_IDLE;
    undefine scrub[b].addr;
    undefine scrub[b].value;
  endfor;
  joined := false;
  queue_empty := false;
  head_known := true;
  pending := false;
  free_held := false;
  expect_valid := false;
  undefine expect_use;
  owner := QUEUED;
  tx_state := TX_IDLE;
  tx_free_timer := 0;
  tx_link_valid := false;
  rx_state := RX_IDLE;
end;

-- One clock cycle. The rule's parameters are the inputs that the model
-- leaves free: other ports' requests, the scheduler, the scrubber's
-- choices and the packet that joins the queue.
ruleset busy0: boolean; busy1: boolean; join: boolean; dequeue: boolean;
        allocate: boolean; scrub_bank: bank_t; scrub_cell: cell_t;
        scrub_start: boolean; scrub_fix: boolean do
rule "clock"
  -- Keep choices that change nothing at one value
  (!join | !joined) & (!dequeue | (head_known & !queue_empty & tx_state = TX_IDLE))
  & (!allocate | owner = FREE)
  & (!scrub_fix | exists b: bank_t do bank[b].cor.valid & bank[b].cor.tag = TAG_SCRUB endexists)
  & (scrub_start | (scrub_bank = 0 & scrub_cell = 0))
==>
var select: array [bank_t] of stage_t;
var busy: array [bank_t] of boolean;
var port: 0..7;
var rsp: array [bank_t] of stage_t;
begin
  busy[0] := busy0;
  busy[1] := busy1;

  ----------------------------------------------------------------------
  -- Select stage: the slot owner first, then the queue manager, then the
  -- scrubber (AHB diagnostic access is left out)
  ----------------------------------------------------------------------
  for b: bank_t do
    empty_stage(select[b]);
    port := slot_owner(b, frame);
    if port = 0 then
      if rx_state = RX_WRITE & !rx_written[b] then
        select[b].valid := true;
        select[b].op := OP_WRITE;
        select[b].tag := TAG_RX;
        select[b].addr := 0;
        select[b].value := NEW;
        if pending then
          error "cell reused while its link write is pending";
        endif;
        rx_written[b] := true;
      endif;
    elsif port = 4 then
      if tx_state = TX_READ & !tx_selected[b] then
        select[b].valid := true;
        select[b].op := OP_READ;
        select[b].tag := TAG_TX;
        select[b].addr := 0;
        tx_selected[b] := true;
      endif;
    endif;

    -- Leave the slot to its owner's request on a cell outside the model
    if !select[b].valid & !busy[b] then
      if pending & !pending_done[b] then
        select[b].valid := true;
        select[b].op := OP_SIDE;
        select[b].tag := TAG_QM;
        select[b].addr := 0;
        select[b].value := LINK;
        if owner = RX | owner = FREE then
          error "link write selected on a reused cell";
        endif;
        pending_done[b] := true;
      elsif scrub_start & scrub_bank = b
            & (scrub[b].state = SCRUB_IDLE
               | (scrub[b].state = SCRUB_WRITE & !ONE_SCRUB_PER_BANK)) then
        -- Read the next word; in the variant a write-back may still wait
        select[b].valid := true;
        select[b].op := OP_READ;
        select[b].tag := TAG_SCRUB;
        select[b].addr := scrub_cell;
        if scrub[b].state = SCRUB_IDLE then
          scrub[b].state := SCRUB_READ;
          scrub[b].addr := scrub_cell;
        endif;
      elsif scrub[b].state = SCRUB_WRITE then
        select[b].valid := true;
        select[b].op := OP_WRITE;
        select[b].tag := TAG_SCRUB;
        select[b].addr := scrub[b].addr;
        select[b].value := scrub[b].value;
        scrub[b].state := SCRUB_IDLE;
        undefine scrub[b].addr;
        undefine scrub[b].value;
      endif;
    endif;

    -- Track writes after a scrub read; drop a stale write-back
    if select[b].valid then
      if select[b].tag = TAG_SCRUB & select[b].op = OP_READ then
        bank[b].scrub_addr := select[b].addr;
        bank[b].scrub_dirty := false;
      elsif select[b].tag = TAG_SCRUB then
        if isundefined(bank[b].scrub_addr) then
          empty_stage(select[b]);
        elsif bank[b].scrub_dirty | bank[b].scrub_addr != select[b].addr then
          empty_stage(select[b]);
        endif;
      elsif select[b].op != OP_READ & !isundefined(bank[b].scrub_addr) then
        if bank[b].scrub_addr = select[b].addr then
          bank[b].scrub_dirty := true;
        endif;
      endif;
    endif;
  endfor;

  -- Retire the link write once both banks have selected it
  if pending & pending_done[0] & pending_done[1] then
    pending := false;
    pending_done[0] := false;
    pending_done[1] := false;
    if free_held then
      free_held := false;
      owner := FREE;
    endif;
  endif;

  ----------------------------------------------------------------------
  -- Responses of this cycle come from the correct registers
  ----------------------------------------------------------------------
  for b: bank_t do
    rsp[b] := bank[b].cor;
    if rsp[b].valid & rsp[b].tag = TAG_SCRUB then
      if scrub[b].state = SCRUB_READ & scrub[b].addr = rsp[b].addr then
        if scrub_fix then
          scrub[b].state := SCRUB_WRITE;
          scrub[b].value := rsp[b].value;
        else
          scrub[b].state := SCRUB_IDLE;
          undefine scrub[b].addr;
        endif;
      endif;
    endif;
  endfor;

  ----------------------------------------------------------------------
  -- Transmit lane: link answer, transport registers, free
  ----------------------------------------------------------------------
  if tx_link_valid then
    -- Queue manager takes the link answer
    if !expect_valid then
      error "link answer that nobody expects";
    endif;
    if expect_use then
      if pending & !ANSWER_AT_DEQUEUE then
        head_known := true;
      else
        if !link_word_ok(tx_link[0]) | !link_word_ok(tx_link[1]) then
          if tx_link[0] != tx_link[1] then
            error "link read half old and half new";
          else
            error "link read before its write landed";
          endif;
        endif;
        head_known := true;
      endif;
    endif;
    expect_valid := false;
    undefine expect_use;
    tx_link_valid := false;
    undefine tx_link[0];
    undefine tx_link[1];
  endif;
  if tx_state = TX_READ & tx_word[0].valid & tx_word[1].valid then
    tx_link_valid := true;
    tx_link[0] := tx_word[0].value;
    tx_link[1] := tx_word[1].value;
    empty_stage(tx_word[0]);
    empty_stage(tx_word[1]);
    tx_state := TX_DONE;
  endif;
  for b: bank_t do
    if rsp[b].valid & rsp[b].tag = TAG_TX then
      tx_word[b] := rsp[b];
    endif;
  endfor;

  -- Free the cell once its last beat has been selected
  if tx_free_timer > 0 then
    tx_free_timer := tx_free_timer - 1;
    if tx_free_timer = 0 then
      if pending & HOLD_FREES then
        free_held := true;
        owner := HELD;
      else
        owner := FREE;
      endif;
    endif;
  elsif tx_state != TX_IDLE & tx_state != TX_WAIT & tx_selected[0] & tx_selected[1] & owner = TX then
    tx_free_timer := FREE_DELAY;
  endif;

  -- Start reading in the lane's bank-0 slot, frame 4
  if tx_state = TX_WAIT & frame = 3 then
    tx_state := TX_READ;
  endif;

  ----------------------------------------------------------------------
  -- Queue manager: the packet joins, the scheduler dequeues
  ----------------------------------------------------------------------
  if dequeue then
    owner := TX;
    tx_state := TX_WAIT;
    expect_valid := true;
    if joined then
      if pending & ANSWER_AT_DEQUEUE then
        -- Take the new head from the pending entry
        head_known := true;
        expect_use := false;
      else
        head_known := false;
        expect_use := true;
      endif;
    else
      queue_empty := true;
      expect_use := false;
    endif;
  endif;
  if join then
    joined := true;
    if !queue_empty then
      pending := true;
    endif;
  endif;

  -- Reuse the cell in receive lane 0
  if allocate then
    owner := RX;
    rx_state := RX_WRITE;
  endif;
  if rx_state = RX_WRITE & rx_written[0] & rx_written[1] then
    rx_state := RX_DONE;
  endif;

  ----------------------------------------------------------------------
  -- Advance the pipelines: correct, capture, SRAM, issue
  ----------------------------------------------------------------------
  for b: bank_t do
    bank[b].cor := bank[b].cap;
    bank[b].cap := bank[b].ram;
    empty_stage(bank[b].ram);
    if bank[b].iss.valid then
      if bank[b].iss.op = OP_READ then
        bank[b].ram := bank[b].iss;
        bank[b].ram.value := memory[b][bank[b].iss.addr];
      else
        if bank[b].iss.tag = TAG_SCRUB
           & memory[b][bank[b].iss.addr] != bank[b].iss.value then
          error "scrub write-back overwrites newer data";
        endif;
        if bank[b].iss.addr = 0 & bank[b].iss.tag = TAG_QM & rx_written[b] then
          error "link write lands after the cell was rewritten";
        endif;
        memory[b][bank[b].iss.addr] := bank[b].iss.value;
      endif;
    endif;
    bank[b].iss := select[b];
  endfor;

  frame := (frame + 1) % 8;
end;
endruleset;

invariant "a reused cell keeps the data written into it"
  forall b: bank_t do
    (rx_written[b] & !(bank[b].iss.valid & bank[b].iss.tag = TAG_RX)) -> memory[b][0] = NEW
  endforall;
