-- ============================================================================
-- session.m : session messages of handshake_ctrl
-- ============================================================================

-- Two slots and two lane contexts are the smallest size at which sessions
-- compete for a context, the hash unit, m_axis and a reused slot.

const
  SLOTS    : 2;
  CONTEXTS : 2;

  -- Superseded rules. Each is set true only to see a check fail on it.
  ZERO_REJECT_AT_SECRET   : false;
  ZERO_REJECT_AFTER_HELLO : false;
  HKDF_ON_ZERO            : false;
  SECRET_IN_CONTEXT       : false;
  HASH_AFTER_READOUT      : false;

type
  slot_id    : 0..SLOTS-1;
  context_id : 0..CONTEXTS-1;

  job_kind   : enum { KEYGEN, SHARED };
  job_phase  : enum { QUEUED, ISSUED, ENDED };
  reason     : enum { MALFORMED, REPLAY, ZERO_SECRET };
  unit_phase : enum { IDLE, BUSY, DONE };

  slot_phase : enum {
    FREE,
    CHECK_WAIT,
    CHECKING,
    ENTROPY_WAIT,
    RUNNING,
    REJECT_WAIT,
    REJECT_SENDING
  };

  hello_phase  : enum { WAIT_KEY, READY, READING, READ_OUT, MOVED };
  step_phase   : enum { NOT_STARTED, ACTIVE, FINISHED };
  output_phase : enum { NONE, ZERO_PENDING, ZERO_SENDING, STAGED, OUT };

  -- install staging rows and the hash state row, as data tags
  staging_data : enum { SCALAR, POINT, SECRET, KEYS };
  state_data   : enum { BLANK, PUBLIC, HASH };

  slot_state : record
    phase     : slot_phase;
    rejection : reason;
    keygen    : job_phase;
    shared    : job_phase;
    hello     : hello_phase;
    transcript_hash : step_phase;
    derive    : step_phase;
    output    : output_phase;
    zero      : boolean;
    row0      : staging_data;
    row1      : staging_data;
    state_row : state_data;
    record_secret_ok : boolean;
    record_hash_ok   : boolean;
  end;

  queue_entry : record
    valid : boolean;
    slot  : slot_id;
  end;

  context_state : record
    phase : unit_phase;
    slot  : slot_id;
    kind  : job_kind;
  end;

  hash_job : enum { TRANSCRIPT, HKDF };

  hash_state : record
    phase     : unit_phase;
    job       : hash_job;
    slot      : slot_id;
    secret_ok : boolean;
    hash_ok   : boolean;
  end;

  packet_kind : enum { SERVER_HELLO, REJECT };

  tx_state : record
    busy    : boolean;
    reading : boolean;
    slot    : slot_id;
    kind    : packet_kind;
    why     : reason;
  end;

  install_state : record
    valid     : boolean;
    slot      : slot_id;
    secret_ok : boolean;
    hash_ok   : boolean;
  end;

  filter_state : record
    busy : boolean;
    slot : slot_id;
  end;

var
  slots          : array [slot_id] of slot_state;
  keygen_queue   : array [slot_id] of queue_entry;
  shared_queue   : array [slot_id] of queue_entry;
  contexts       : array [context_id] of context_state;
  filter         : filter_state;
  hash           : hash_state;
  tx             : tx_state;
  install        : install_state;
  resets_left    : 0..1;

  -- seen at the ports by the client and the connection table
  hello_seen     : array [slot_id] of boolean;

-- ============================================================================
-- Functions
-- ============================================================================

procedure clear_slot(s : slot_id);
begin
  slots[s].phase := FREE;
  undefine slots[s].rejection;
  undefine slots[s].keygen;
  undefine slots[s].shared;
  undefine slots[s].hello;
  undefine slots[s].transcript_hash;
  undefine slots[s].derive;
  undefine slots[s].output;
  undefine slots[s].zero;
  undefine slots[s].row0;
  undefine slots[s].row1;
  undefine slots[s].state_row;
  undefine slots[s].record_secret_ok;
  undefine slots[s].record_hash_ok;
  undefine hello_seen[s];
end;

procedure clear_all();
begin
  for s : slot_id do
    clear_slot(s);
    keygen_queue[s].valid := false;
    undefine keygen_queue[s].slot;
    shared_queue[s].valid := false;
    undefine shared_queue[s].slot;
  endfor;

  for c : context_id do
    contexts[c].phase := IDLE;
    undefine contexts[c].slot;
    undefine contexts[c].kind;
  endfor;

  filter.busy := false;
  undefine filter.slot;

  hash.phase := IDLE;
  undefine hash.job;
  undefine hash.slot;
  undefine hash.secret_ok;
  undefine hash.hash_ok;

  tx.busy := false;
  undefine tx.reading;
  undefine tx.slot;
  undefine tx.kind;
  undefine tx.why;

  install.valid := false;
  undefine install.slot;
  undefine install.secret_ok;
  undefine install.hash_ok;
end;

procedure enqueue(var queue : array [slot_id] of queue_entry; s : slot_id);
var placed : boolean;
begin
  placed := false;
  for i : slot_id do
    if !placed & !queue[i].valid then
      queue[i].valid := true;
      queue[i].slot := s;
      placed := true;
    endif;
  endfor;
  assert placed "job queue overflow";
end;

function running(s : slot_id) : boolean;
begin
  return slots[s].phase = RUNNING;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "reset"
begin
  clear_all();
  resets_left := 1;
end;

-- ============================================================================
-- ClientHello and replay check
-- ============================================================================

ruleset s : slot_id; malformed : boolean do
  rule "ClientHello accepted"
    slots[s].phase = FREE
  ==>
  begin
    hello_seen[s] := false;
    if malformed then
      slots[s].phase := REJECT_WAIT;
      slots[s].rejection := MALFORMED;
    else
      slots[s].phase := CHECK_WAIT;
      slots[s].row1 := POINT;
    endif;
  end;
endruleset;

ruleset s : slot_id do
  rule "check offered"
    slots[s].phase = CHECK_WAIT & !filter.busy
  ==>
  begin
    filter.busy := true;
    filter.slot := s;
    slots[s].phase := CHECKING;
  end;
endruleset;

ruleset replay : boolean do
  rule "check result"
    filter.busy
  ==>
  var s : slot_id;
  begin
    s := filter.slot;
    if slots[s].phase != CHECKING then
      error "check result for a slot that is not checking";
    endif;
    filter.busy := false;
    undefine filter.slot;
    if replay then
      slots[s].phase := REJECT_WAIT;
      slots[s].rejection := REPLAY;
    else
      slots[s].phase := ENTROPY_WAIT;
    endif;
  end;
endruleset;

-- k and the server nonce, then both jobs queued
ruleset s : slot_id do
  rule "entropy drawn"
    slots[s].phase = ENTROPY_WAIT
  ==>
  begin
    slots[s].phase := RUNNING;
    slots[s].row0 := SCALAR;
    slots[s].keygen := QUEUED;
    slots[s].shared := QUEUED;
    slots[s].hello := WAIT_KEY;
    slots[s].transcript_hash := NOT_STARTED;
    slots[s].derive := NOT_STARTED;
    slots[s].output := NONE;
    slots[s].state_row := BLANK;
    enqueue(keygen_queue, s);
    enqueue(shared_queue, s);
  end;
endruleset;

-- ============================================================================
-- Scheduler and lanes
-- ============================================================================

-- Either queue may issue when both hold a job, which covers A0 and B0.
ruleset q : slot_id; c : context_id; kind : job_kind do
  rule "job issued"
    contexts[c].phase = IDLE &
    (kind = KEYGEN ? keygen_queue[q].valid : shared_queue[q].valid)
  ==>
  var s : slot_id;
  begin
    if kind = KEYGEN then
      s := keygen_queue[q].slot;
      keygen_queue[q].valid := false;
      undefine keygen_queue[q].slot;
    else
      s := shared_queue[q].slot;
      shared_queue[q].valid := false;
      undefine shared_queue[q].slot;
    endif;

    if !running(s) then
      error "job issued for a slot that is not running";
    endif;
    if slots[s].row0 != SCALAR then
      error "job issued without k in staging";
    endif;
    if kind = KEYGEN then
      if slots[s].keygen != QUEUED then
        error "key generation issued twice";
      endif;
      slots[s].keygen := ISSUED;
    else
      if slots[s].shared != QUEUED then
        error "shared secret issued twice";
      endif;
      if slots[s].row1 != POINT then
        error "shared secret issued without u in staging";
      endif;
      slots[s].shared := ISSUED;
    endif;

    contexts[c].phase := BUSY;
    contexts[c].slot := s;
    contexts[c].kind := kind;
  end;
endruleset;

ruleset c : context_id do
  rule "job ended"
    contexts[c].phase = BUSY
  ==>
  begin
    contexts[c].phase := DONE;
  end;
endruleset;

ruleset c : context_id do
  rule "public key taken"
    contexts[c].phase = DONE & contexts[c].kind = KEYGEN
  ==>
  var s : slot_id;
  begin
    s := contexts[c].slot;
    if !running(s) then
      error "public key for a slot that is not running";
    endif;
    if slots[s].keygen != ISSUED then
      error "public key not expected";
    endif;
    slots[s].keygen := ENDED;
    slots[s].state_row := PUBLIC;
    slots[s].hello := READY;
    contexts[c].phase := IDLE;
    undefine contexts[c].slot;
    undefine contexts[c].kind;
  end;
endruleset;

-- S is written over u. The superseded rule held S in its context until the
-- transcript hash was done.
ruleset c : context_id; zero : boolean do
  rule "shared secret taken"
    contexts[c].phase = DONE & contexts[c].kind = SHARED &
    (!SECRET_IN_CONTEXT | slots[contexts[c].slot].transcript_hash = FINISHED)
  ==>
  var s : slot_id;
  begin
    s := contexts[c].slot;
    if !running(s) then
      error "shared secret for a slot that is not running";
    endif;
    if slots[s].shared != ISSUED then
      error "shared secret not expected";
    endif;
    if slots[s].row1 != POINT then
      error "shared secret written over something other than u";
    endif;
    slots[s].shared := ENDED;
    slots[s].row1 := SECRET;
    slots[s].zero := zero;
    contexts[c].phase := IDLE;
    undefine contexts[c].slot;
    undefine contexts[c].kind;
  end;
endruleset;

-- ============================================================================
-- ServerHello and transcript hash
-- ============================================================================

ruleset s : slot_id do
  rule "ServerHello started"
    running(s) & slots[s].hello = READY & !tx.busy
  ==>
  begin
    if slots[s].state_row != PUBLIC then
      error "ServerHello without K";
    endif;
    slots[s].hello := READING;
    tx.busy := true;
    tx.reading := true;
    tx.slot := s;
    tx.kind := SERVER_HELLO;
  end;
endruleset;

rule "ServerHello read out"
  tx.busy & tx.reading
==>
var s : slot_id;
begin
  s := tx.slot;
  if !running(s) | slots[s].hello != READING then
    error "ServerHello read for a slot that is not sending one";
  endif;
  if slots[s].state_row != PUBLIC then
    error "ServerHello read after K was overwritten";
  endif;
  slots[s].hello := READ_OUT;
  tx.reading := false;
end;

-- The hash waits until the ServerHello's last beat has moved on m_axis, not
-- only until it has been read out, so the install record cannot overtake it.
ruleset s : slot_id do
  rule "transcript hash started"
    running(s) & hash.phase = IDLE &
    slots[s].transcript_hash = NOT_STARTED &
    (slots[s].hello = MOVED | (HASH_AFTER_READOUT & slots[s].hello = READ_OUT))
  ==>
  begin
    if slots[s].state_row != PUBLIC then
      error "transcript hash without K";
    endif;
    slots[s].transcript_hash := ACTIVE;
    hash.phase := BUSY;
    hash.job := TRANSCRIPT;
    hash.slot := s;
  end;
endruleset;

-- ============================================================================
-- HKDF join point
-- ============================================================================

ruleset s : slot_id do
  rule "zero secret rejected"
    running(s) & slots[s].output = NONE &
    slots[s].shared = ENDED & slots[s].zero & !HKDF_ON_ZERO &
    (slots[s].transcript_hash = FINISHED |
     ZERO_REJECT_AT_SECRET |
     (ZERO_REJECT_AFTER_HELLO & slots[s].hello = MOVED))
  ==>
  begin
    slots[s].output := ZERO_PENDING;
  end;
endruleset;

ruleset s : slot_id do
  rule "HKDF started"
    running(s) & hash.phase = IDLE & slots[s].derive = NOT_STARTED &
    slots[s].output = NONE &
    slots[s].shared = ENDED & (!slots[s].zero | HKDF_ON_ZERO) &
    slots[s].transcript_hash = FINISHED
  ==>
  begin
    slots[s].derive := ACTIVE;
    hash.phase := BUSY;
    hash.job := HKDF;
    hash.slot := s;
    hash.secret_ok := slots[s].row1 = SECRET & !slots[s].zero;
    hash.hash_ok := slots[s].state_row = HASH;
  end;
endruleset;

rule "hash job ended"
  hash.phase = BUSY
==>
var s : slot_id;
begin
  s := hash.slot;
  if !running(s) then
    error "hash result for a slot that is not running";
  endif;
  if hash.job = TRANSCRIPT then
    if slots[s].transcript_hash != ACTIVE then
      error "transcript hash not expected";
    endif;
    slots[s].transcript_hash := FINISHED;
    slots[s].state_row := HASH;
    hash.phase := IDLE;
    undefine hash.job;
    undefine hash.slot;
  else
    hash.phase := DONE;
  endif;
end;

-- record written over k and S
rule "install record staged"
  hash.phase = DONE
==>
var s : slot_id;
begin
  s := hash.slot;
  if !running(s) | slots[s].derive != ACTIVE then
    error "HKDF result not expected";
  endif;
  slots[s].derive := FINISHED;
  slots[s].output := STAGED;
  slots[s].row0 := KEYS;
  slots[s].row1 := KEYS;
  slots[s].record_secret_ok := hash.secret_ok;
  slots[s].record_hash_ok := hash.hash_ok;
  hash.phase := IDLE;
  undefine hash.job;
  undefine hash.slot;
  undefine hash.secret_ok;
  undefine hash.hash_ok;
end;

-- The record carries the model's data flags to the port.
ruleset s : slot_id do
  rule "install record loaded"
    running(s) & slots[s].output = STAGED & !install.valid
  ==>
  begin
    if slots[s].row0 != KEYS | slots[s].row1 != KEYS then
      error "install record not in staging";
    endif;
    slots[s].output := OUT;
    install.valid := true;
    install.slot := s;
    install.secret_ok := slots[s].record_secret_ok;
    install.hash_ok := slots[s].record_hash_ok;
  end;
endruleset;

-- ============================================================================
-- Rejects
-- ============================================================================

ruleset s : slot_id do
  rule "Reject started"
    !tx.busy &
    (slots[s].phase = REJECT_WAIT |
     (running(s) & slots[s].output = ZERO_PENDING))
  ==>
  begin
    tx.busy := true;
    tx.reading := false;
    tx.slot := s;
    tx.kind := REJECT;
    if slots[s].phase = REJECT_WAIT then
      tx.why := slots[s].rejection;
      slots[s].phase := REJECT_SENDING;
    else
      tx.why := ZERO_SECRET;
      slots[s].output := ZERO_SENDING;
    endif;
  end;
endruleset;

-- ============================================================================
-- Ports
-- ============================================================================

rule "packet moved"
  tx.busy & !tx.reading
==>
var s : slot_id;
begin
  s := tx.slot;

  if tx.kind = SERVER_HELLO then
    if !running(s) | slots[s].hello != READ_OUT then
      error "ServerHello moved for a slot that is not sending one";
    endif;
    if hello_seen[s] then
      error "second ServerHello in one session";
    endif;
    hello_seen[s] := true;
    slots[s].hello := MOVED;

  elsif tx.why = ZERO_SECRET then
    if !running(s) | slots[s].output != ZERO_SENDING then
      error "zero-secret Reject not expected";
    endif;
    if !hello_seen[s] then
      error "zero-secret Reject before the ServerHello";
    endif;
    clear_slot(s);

  else
    if slots[s].phase != REJECT_SENDING then
      error "Reject not expected";
    endif;
    if hello_seen[s] then
      error "Reject after a ServerHello";
    endif;
    clear_slot(s);
  endif;

  tx.busy := false;
  undefine tx.reading;
  undefine tx.slot;
  undefine tx.kind;
  undefine tx.why;
end;

rule "install record moved"
  install.valid
==>
var s : slot_id;
begin
  s := install.slot;
  if !running(s) | slots[s].output != OUT then
    error "install record not expected";
  endif;
  if !hello_seen[s] then
    error "install record before the ServerHello";
  endif;
  if !install.secret_ok then
    error "install record without a non-zero S";
  endif;
  if !install.hash_ok then
    error "install record without TH";
  endif;
  clear_slot(s);
  install.valid := false;
  undefine install.slot;
  undefine install.secret_ok;
  undefine install.hash_ok;
end;

-- ============================================================================
-- Core reset
-- ============================================================================

-- One reset is enough, because the state after it equals the start state.
rule "core reset"
  resets_left > 0
==>
begin
  clear_all();
  resets_left := resets_left - 1;
end;

-- ============================================================================
-- Properties
-- ============================================================================

-- nothing in flight names a free slot, so no result reaches a reused slot
invariant "queued job owned"
  forall i : slot_id do
    (keygen_queue[i].valid -> running(keygen_queue[i].slot)) &
    (shared_queue[i].valid -> running(shared_queue[i].slot))
  endforall;

invariant "context job owned"
  forall c : context_id do
    contexts[c].phase != IDLE -> running(contexts[c].slot)
  endforall;

invariant "check owned"
  filter.busy -> slots[filter.slot].phase = CHECKING;

invariant "hash job owned"
  hash.phase != IDLE -> running(hash.slot);

invariant "packet owned"
  tx.busy -> slots[tx.slot].phase != FREE;

invariant "install record owned"
  install.valid -> running(install.slot);

liveness "every slot can be released"
  forall s : slot_id do slots[s].phase = FREE endforall;
