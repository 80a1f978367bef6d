-- ============================================================================
-- nonce_filter.m : replay check pipeline, cycle by cycle
-- ============================================================================

-- The ring is cut to 4 entries in 2 banks of 2 rows (entry i in bank i[0],
-- row i[1]). Five fingerprint values are the fewest that fill the ring and
-- then push its oldest entry out.

const
  BANKS       : 2;
  ROWS        : 2;
  RING        : 4;
  VALUES      : 5;
  QUEUE_DEPTH : 2;

  -- Superseded rules. Each is set true only to see a check fail on it.
  WRITE_ON_REPLAY : false;
  NO_ENTRY_COUNT  : false;

type
  fingerprint_id : scalarset(VALUES);
  bank_id        : 0..BANKS-1;
  row_id         : 0..ROWS-1;
  entry_id       : 0..RING-1;
  entry_count    : 0..RING;
  queue_index    : 0..QUEUE_DEPTH-1;
  queue_count    : 0..QUEUE_DEPTH;

  filter_phase : enum { IDLE, SCAN, DRAIN, WRITE, RESULT };

  bank_port : record
    enable  : boolean;
    write   : boolean;
    address : row_id;
    data    : fingerprint_id;
  end;

  read_stage : record
    valid : boolean;
    row   : row_id;
  end;

var
  -- sequence
  phase         : filter_phase;
  fingerprint   : fingerprint_id;
  scan_row      : row_id;
  match_found   : boolean;
  result_replay : boolean;

  -- ring state
  pointer : entry_id;
  count   : entry_count;

  -- registered bank controls, arrays and macro outputs
  port      : array [bank_id] of bank_port;
  memory    : array [bank_id] of array [row_id] of fingerprint_id;
  macro_out : array [bank_id] of fingerprint_id;

  -- read path: address issued, macro output, read data
  issued       : read_stage;
  returned     : read_stage;
  compared     : read_stage;
  compare_data : array [bank_id] of fingerprint_id;

  -- checks waiting in handshake_ctrl, oldest first
  pending       : array [queue_index] of fingerprint_id;
  pending_count : queue_count;

  -- fingerprints accepted so far, oldest first (not in the design)
  window       : array [entry_id] of fingerprint_id;
  window_count : entry_count;

-- ============================================================================
-- Functions
-- ============================================================================

function entry_valid(row : row_id; bank : bank_id) : boolean;
begin
  return NO_ENTRY_COUNT | row * BANKS + bank < count;
end;

function compare_match() : boolean;
begin
  return compared.valid &
         exists b : bank_id do
           compare_data[b] = fingerprint & entry_valid(compared.row, b)
         endexists;
end;

function drained() : boolean;
begin
  return !issued.valid & !returned.valid & !compared.valid;
end;

function in_window(value : fingerprint_id) : boolean;
begin
  return exists i : entry_id do i < window_count & window[i] = value endexists;
end;

-- A write registered in the bank controls lands at the next edge, so the ring
-- is read through it.
function entry_value(row : row_id; bank : bank_id) : fingerprint_id;
begin
  if port[bank].write & port[bank].address = row then
    return port[bank].data;
  endif;
  return memory[bank][row];
end;

procedure accept_into_window(value : fingerprint_id);
begin
  if window_count = RING then
    for i : entry_id do
      if i < RING - 1 then
        window[i] := window[i + 1];
      endif;
    endfor;
    window[RING - 1] := value;
  else
    window[window_count] := value;
    window_count := window_count + 1;
  endif;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

-- Every register takes its next value from the values at the start of the
-- cycle, so the old values are copied first.
procedure clock(result_ready : boolean);
var
  old_phase    : filter_phase;
  old_port     : array [bank_id] of bank_port;
  old_issued   : read_stage;
  old_returned : read_stage;
  old_scan_row : row_id;
  hit          : boolean;
  empty        : boolean;
  expected     : boolean;
  write_bank   : bank_id;
begin
  old_phase := phase;
  old_port := port;
  old_issued := issued;
  old_returned := returned;
  if phase = SCAN then
    old_scan_row := scan_row;
  endif;
  hit := compare_match();
  empty := drained();

  -- read data register
  if old_returned.valid then
    for b : bank_id do
      compare_data[b] := macro_out[b];
    endfor;
  else
    for b : bank_id do
      undefine compare_data[b];
    endfor;
  endif;

  -- banks
  for b : bank_id do
    if old_port[b].enable then
      macro_out[b] := memory[b][old_port[b].address];
      if old_port[b].write then
        memory[b][old_port[b].address] := old_port[b].data;
      endif;
    else
      undefine macro_out[b];
    endif;
  endfor;

  -- read path
  compared := old_returned;
  returned := old_issued;
  issued.valid := old_phase = SCAN;
  if old_phase = SCAN then
    issued.row := old_scan_row;
  else
    undefine issued.row;
  endif;

  -- bank controls
  if old_phase = WRITE then
    write_bank := pointer % BANKS;
  endif;
  for b : bank_id do
    port[b].enable := old_phase = SCAN | (old_phase = WRITE & b = write_bank);
    port[b].write := old_phase = WRITE & b = write_bank;
    if old_phase = WRITE then
      port[b].address := pointer / BANKS;
    elsif old_phase = SCAN then
      port[b].address := old_scan_row;
    else
      undefine port[b].address;
    endif;
    if old_phase = WRITE then
      port[b].data := fingerprint;
    else
      undefine port[b].data;
    endif;
  endfor;

  -- sequence
  switch old_phase
  case IDLE:
    if pending_count > 0 then
      fingerprint := pending[0];
      for i : queue_index do
        if i + 1 < pending_count then
          pending[i] := pending[i + 1];
        endif;
      endfor;
      undefine pending[pending_count - 1];
      pending_count := pending_count - 1;
      phase := SCAN;
      scan_row := 0;
      match_found := false;
    endif;

  case SCAN:
    if old_scan_row = ROWS - 1 then
      phase := DRAIN;
      undefine scan_row;
    else
      scan_row := old_scan_row + 1;
    endif;

  case DRAIN:
    if empty then
      result_replay := match_found | hit;
      expected := in_window(fingerprint);
      if result_replay != expected then
        error "replay decision differs from the last RING accepted fingerprints";
      endif;
      if result_replay & !WRITE_ON_REPLAY then
        phase := RESULT;
      else
        phase := WRITE;
      endif;
    endif;

  case WRITE:
    phase := RESULT;
    pointer := (pointer + 1) % RING;
    if count < RING then
      count := count + 1;
    endif;
    if !result_replay then
      accept_into_window(fingerprint);
    endif;

  case RESULT:
    if result_ready then
      phase := IDLE;
      undefine fingerprint;
      undefine match_found;
      undefine result_replay;
    endif;
  endswitch;

  if hit then
    match_found := true;
  endif;
end;

procedure offer(value : fingerprint_id);
begin
  pending[pending_count] := value;
  pending_count := pending_count + 1;
end;

-- ============================================================================
-- Start
-- ============================================================================

-- Bank contents are left from before the reset, so every start value is tried.
ruleset v00 : fingerprint_id; v01 : fingerprint_id;
        v10 : fingerprint_id; v11 : fingerprint_id do
  startstate "reset"
  begin
    memory[0][0] := v00;
    memory[0][1] := v01;
    memory[1][0] := v10;
    memory[1][1] := v11;

    phase := IDLE;
    undefine fingerprint;
    undefine scan_row;
    undefine match_found;
    undefine result_replay;

    pointer := 0;
    count := 0;

    for b : bank_id do
      port[b].enable := false;
      port[b].write := false;
      undefine port[b].address;
      undefine port[b].data;
      undefine macro_out[b];
      undefine compare_data[b];
    endfor;

    issued.valid := false;
    undefine issued.row;
    returned.valid := false;
    undefine returned.row;
    compared.valid := false;
    undefine compared.row;

    for i : queue_index do
      undefine pending[i];
    endfor;
    pending_count := 0;

    for i : entry_id do
      undefine window[i];
    endfor;
    window_count := 0;
  end;
endruleset;

-- ============================================================================
-- Cycles
-- ============================================================================

ruleset result_ready : boolean do
  rule "cycle"
    true
  ==>
  begin
    clock(result_ready);
  end;
endruleset;

ruleset value : fingerprint_id; result_ready : boolean do
  rule "cycle with a new check"
    pending_count < QUEUE_DEPTH | phase = IDLE
  ==>
  begin
    clock(result_ready);
    offer(value);
  end;
endruleset;

-- ============================================================================
-- Properties
-- ============================================================================

-- valid entries hold exactly the accepted fingerprints, oldest first
invariant "ring holds the last accepted fingerprints"
  count = window_count &
  forall j : entry_id do
    j < count -> entry_value(((pointer + RING - count + j) % RING) / BANKS,
                             ((pointer + RING - count + j) % RING) % BANKS) = window[j]
  endforall;

invariant "pointer follows count until the ring is full"
  count < RING -> pointer = count;

liveness "every check ends"
  phase = IDLE & pending_count = 0;
