-- ============================================================================
-- rtx_retransmit.m  Retransmission protocol of one line
-- ============================================================================

const
  SLOT_COUNT  : 3;     -- the store has 4
  SID_COUNT   : 4;     -- SLOT_COUNT + 1, the store has 256
  MAP_WIDTH   : 2;     -- DTUs reported by one RRC word, the word has 8
  HISTORY     : 1;     -- SLOT_COUNT - 2, transmissions a NACK may trail by
  EXPIRY      : 3;     -- SID_COUNT - 1, SID age at which a sent DTU is given up
  FRAMER_RULE : 2;     -- 0 any SENT, 1 oldest SENT, 2 oldest SENT of full age

type
  slot_id    : scalarset(SLOT_COUNT);
  sid_t      : 0..SID_COUNT-1;
  sid_age_t  : 0..SID_COUNT-1;
  seq_age_t  : 0..2*SID_COUNT-1;
  token_t    : 0..1;
  age_t      : 0..HISTORY;
  bit_index  : 0..MAP_WIDTH-1;
  slot_state : enum { FREE, FILLING, READY, SENDING, SENT, QUEUED };
  outcome_t  : enum { GOOD, BAD };

  slot_t : record
    state : slot_state;
    sid   : sid_t;
    token : token_t;     -- wrap count of the SID, stands for the content
    age   : age_t;       -- transmissions ended since this one, saturating
  end;

  far_report_t : record
    known  : boolean;
    status : outcome_t;
    token  : token_t;
    age    : age_t;
  end;

  map_bit_t : record
    valid : boolean;
    nack  : boolean;
    token : token_t;
  end;

  rrc_word_t : record
    valid    : boolean;
    sid      : sid_t;
    bits     : array [bit_index] of map_bit_t;
    position : bit_index;
  end;

var
  -- ==========================================================================
  -- Store and framer
  -- ==========================================================================
  slots      : array [slot_id] of slot_t;
  next_sid   : sid_t;
  next_token : token_t;

  -- ==========================================================================
  -- Line, far end and RRC decoder
  -- ==========================================================================
  replaying      : boolean;
  far_next_sid   : sid_t;
  far_next_token : token_t;
  far_report     : array [sid_t] of far_report_t;
  rrc            : rrc_word_t;

-- ============================================================================
-- Ages
-- ============================================================================

-- SID age as the design computes it (0 is the newest DTU framed)
function sid_age(sid : sid_t) : sid_age_t;
begin
  return (next_sid + SID_COUNT - 1 - sid) % SID_COUNT;
end;

-- Reference age over SID and wrap token, for the order checks
function sequence_age(sid : sid_t; token : token_t) : seq_age_t;
begin
  return (next_token * SID_COUNT + next_sid + 2 * SID_COUNT - 1
          - (token * SID_COUNT + sid)) % (2 * SID_COUNT);
end;

function map_sid(sid : sid_t; k : bit_index) : sid_t;
begin
  return (sid + SID_COUNT - k) % SID_COUNT;
end;

-- ============================================================================
-- Slot table queries
-- ============================================================================

function any_in(state : slot_state) : boolean;
begin
  return exists i : slot_id do slots[i].state = state endexists;
end;

function line_busy() : boolean;
begin
  return any_in(SENDING);
end;

-- A SENT slot whose SID the framer is about to reuse is freed first.
function expired(s : slot_id) : boolean;
begin
  return FRAMER_RULE = 2 & slots[s].state = SENT & sid_age(slots[s].sid) >= EXPIRY;
end;

-- Rules 1 and 2 keep at most one complete or partly framed DTU besides the
-- one on the line.  Rule 2 reuses only a DTU whose last transmission is at
-- least HISTORY transmissions old, else the framer stalls.
function framer_may_take(s : slot_id) : boolean;
begin
  if any_in(FILLING) then
    return false;
  endif;

  if FRAMER_RULE = 0 then
    if any_in(FREE) then
      return slots[s].state = FREE;
    endif;
    return slots[s].state = SENT;
  endif;

  if any_in(READY) then
    return false;
  endif;
  if exists i : slot_id do slots[i].state = FREE | expired(i) endexists then
    return slots[s].state = FREE | expired(s);
  endif;

  if FRAMER_RULE = 1 then
    return slots[s].state = SENT
         & forall i : slot_id do
             slots[i].state != SENT | sid_age(slots[i].sid) <= sid_age(slots[s].sid)
           endforall;
  endif;

  return slots[s].state = SENT
       & slots[s].age = HISTORY
       & forall i : slot_id do
           slots[i].state != SENT | slots[i].age != HISTORY
           | sid_age(slots[i].sid) <= sid_age(slots[s].sid)
         endforall;
end;

procedure clear_slot(s : slot_id);
begin
  slots[s].state := FREE;
  undefine slots[s].sid;
  undefine slots[s].token;
  undefine slots[s].age;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  for i : slot_id do
    clear_slot(i);
  endfor;
  next_sid := 0;
  next_token := 0;
  undefine replaying;
  far_next_sid := 0;
  far_next_token := 0;
  for k : sid_t do
    far_report[k].known := false;
    undefine far_report[k].status;
    undefine far_report[k].token;
    undefine far_report[k].age;
  endfor;
  undefine rrc;
  rrc.valid := false;
end;

-- ============================================================================
-- Framer
-- ============================================================================

ruleset s : slot_id do
  rule "framer starts a DTU"
    framer_may_take(s)
  ==>
  begin
    assert slots[s].state = FREE | slots[s].state = SENT "framer takes a slot it does not own";
    for i : slot_id do
      if expired(i) then
        clear_slot(i);
      endif;
    endfor;
    assert forall i : slot_id do
             i = s | slots[i].state = FREE | slots[i].sid != next_sid
           endforall "framer reuses a SID that is still held";
    slots[s].state := FILLING;
    slots[s].sid := next_sid;
    slots[s].token := next_token;
    undefine slots[s].age;
    if next_sid = SID_COUNT - 1 then
      next_sid := 0;
      next_token := 1 - next_token;
    else
      next_sid := next_sid + 1;
    endif;
  end;

  rule "framer completes a DTU"
    slots[s].state = FILLING
  ==>
  begin
    slots[s].state := READY;
  end;
end;

-- ============================================================================
-- Sender
-- ============================================================================

ruleset s : slot_id do
  rule "sender starts a replay"
    !line_busy()
    & slots[s].state = QUEUED
    & forall i : slot_id do
        slots[i].state != QUEUED | sid_age(slots[i].sid) <= sid_age(slots[s].sid)
      endforall
  ==>
  begin
    assert forall i : slot_id do
             i = s | slots[i].state != QUEUED
             | sequence_age(slots[i].sid, slots[i].token) < sequence_age(slots[s].sid, slots[s].token)
           endforall "replay is not the oldest queued DTU";
    slots[s].state := SENDING;
    undefine slots[s].age;
    replaying := true;
  end;

  rule "sender starts a new DTU"
    !line_busy()
    & !any_in(QUEUED)
    & slots[s].state = READY
    & forall i : slot_id do
        slots[i].state != READY | sid_age(slots[i].sid) <= sid_age(slots[s].sid)
      endforall
  ==>
  begin
    slots[s].state := SENDING;
    replaying := false;
  end;
end;

-- The far end judges each DTU as it ends, and holds one report per SID.
ruleset s : slot_id; outcome : outcome_t do
  rule "DTU ends on the line"
    slots[s].state = SENDING
  ==>
  var
    sid : sid_t;
  begin
    sid := slots[s].sid;

    for i : slot_id do
      if (slots[i].state = SENT | slots[i].state = QUEUED) & slots[i].age < HISTORY then
        slots[i].age := slots[i].age + 1;
      endif;
    endfor;
    for k : sid_t do
      if far_report[k].known & far_report[k].age < HISTORY then
        far_report[k].age := far_report[k].age + 1;
      endif;
    endfor;
    slots[s].state := SENT;
    slots[s].age := 0;

    if replaying then
      assert far_report[sid].known & far_report[sid].token = slots[s].token
        "replay differs from the DTU that was NACKed";
      if far_report[sid].status = BAD then
        far_report[sid].status := outcome;
      endif;
      far_report[sid].age := 0;
    else
      assert sid = far_next_sid & slots[s].token = far_next_token "new DTU out of order";
      if far_next_sid = SID_COUNT - 1 then
        far_next_sid := 0;
        far_next_token := 1 - far_next_token;
      else
        far_next_sid := far_next_sid + 1;
      endif;
      far_report[sid].known := true;
      far_report[sid].status := outcome;
      far_report[sid].token := slots[s].token;
      far_report[sid].age := 0;
    endif;
    undefine replaying;
  end;
end;

-- ============================================================================
-- RRC words
-- ============================================================================

-- Any SID that the far end holds may be reported at any time, so words come
-- late, repeated, and for DTUs that the store no longer holds.
ruleset s : sid_t do
  rule "RRC word arrives"
    !rrc.valid & far_report[s].known
  ==>
  var
    target : sid_t;
  begin
    rrc.valid := true;
    rrc.sid := s;
    rrc.position := 0;
    for k : bit_index do
      target := map_sid(s, k);
      if far_report[target].known then
        rrc.bits[k].valid := true;
        rrc.bits[k].nack := far_report[target].status = BAD;
        rrc.bits[k].token := far_report[target].token;
      else
        rrc.bits[k].valid := false;
        undefine rrc.bits[k].nack;
        undefine rrc.bits[k].token;
      endif;
    endfor;
  end;
end;

rule "RRC decoder acts on one map bit"
  rrc.valid
==>
var
  target : sid_t;
  held   : boolean;
  timely : boolean;
begin
  target := map_sid(rrc.sid, rrc.position);
  if rrc.bits[rrc.position].valid & (FRAMER_RULE != 2 | sid_age(target) < EXPIRY) then
    held := false;
    for i : slot_id do
      if slots[i].state != FREE & slots[i].sid = target then
        held := true;
        switch slots[i].state
        case SENT:
          if rrc.bits[rrc.position].nack then
            assert slots[i].token = rrc.bits[rrc.position].token "NACK queues another DTU with its SID";
            slots[i].state := QUEUED;
          else
            clear_slot(i);
          endif;
        case QUEUED, SENDING:
        case FILLING, READY:
          error "RRC word reports a DTU that has not been sent";
        endswitch;
      endif;
    endfor;

    if !held & rrc.bits[rrc.position].nack then
      timely := far_report[target].known
              & far_report[target].status = BAD
              & far_report[target].token = rrc.bits[rrc.position].token
              & far_report[target].age < HISTORY
              & (FRAMER_RULE != 2
                 | sequence_age(target, rrc.bits[rrc.position].token) < EXPIRY);
      assert !timely "timely NACK finds its DTU overwritten";
    endif;
  endif;

  if rrc.position = MAP_WIDTH - 1 then
    undefine rrc;
    rrc.valid := false;
  else
    rrc.position := rrc.position + 1;
  endif;
end;

-- ============================================================================
-- Environment
-- ============================================================================

-- A word must be acted on before the framer reuses a SID that it reports.
-- With 8-bit SIDs that allows a delay of about 250 DTUs.
assume "RRC word acted on before its SIDs are reused"
  rrc.valid ->
    forall k : bit_index do
      k < rrc.position | !rrc.bits[k].valid
      | sequence_age(map_sid(rrc.sid, k), rrc.bits[k].token) < SID_COUNT
    endforall;

-- ============================================================================
-- Ownership
-- ============================================================================

invariant "one DTU on the line"
  forall i : slot_id do forall j : slot_id do
    i = j | slots[i].state != SENDING | slots[j].state != SENDING
  endforall endforall;

invariant "one DTU being framed"
  forall i : slot_id do forall j : slot_id do
    i = j | slots[i].state != FILLING | slots[j].state != FILLING
  endforall endforall;

invariant "at most one complete unsent DTU"
  FRAMER_RULE = 0
  | forall i : slot_id do forall j : slot_id do
      i = j
      | (slots[i].state != READY & slots[i].state != FILLING)
      | (slots[j].state != READY & slots[j].state != FILLING)
    endforall endforall;

invariant "held SIDs are distinct"
  forall i : slot_id do forall j : slot_id do
    i = j | slots[i].state = FREE | slots[j].state = FREE | slots[i].sid != slots[j].sid
  endforall endforall;

invariant "sender knows what it sends"
  line_busy() = !isundefined(replaying);

-- ============================================================================
-- Progress
-- ============================================================================

ruleset s : slot_id do
  liveness "queued replay is sent" slots[s].state != QUEUED;
end;

liveness "framer gets a slot" any_in(FILLING);

liveness "line sends" line_busy();
