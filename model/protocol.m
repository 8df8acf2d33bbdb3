-- CONSTANTS

const
  ENTRIES: 2;
  KEYS: 2;                   -- keys that software can write, each once
  PN_MAX: 2;                 -- packet number wraps from 2 to 0
  PN_INIT: 1;
  GARBAGE: KEYS + 1;         -- key value left in the macros at power-up

type
  Entry: 0..ENTRIES-1;
  Key: 0..GARBAGE;           -- 0 is the all-zero key
  Pn: 0..PN_MAX;
  Op: enum { LOAD, ZEROIZE };
  CoreCommand: enum { CMD_IDLE, CMD_LOAD, CMD_ZEROIZE };
  EngineState: enum { ENGINE_IDLE, ENGINE_HASH, ENGINE_WRITE };
  HashMessage: enum { HASH_NONE, HASH_REQUEST, HASH_DONE };
  Sweep: enum { SWEEP_NONE, SWEEP_RESET, SWEEP_ZEROIZE };

  Word: record
    key: Key;
    pn: Pn;
  end;

  Copy: record
    key: Key;
    pn: Pn;
    index: Entry;
    garbled: boolean;        -- sampled while the AHB side did not hold it
    discard: boolean;        -- an AHB reset was seen before the handshake closed
  end;

  Frame: record
    valid: boolean;
    entry: Entry;
    key: Key;
    pn: Pn;
  end;

var
  -- AHB DOMAIN
  ahb_reset: boolean;
  stage_key: Key;
  stage_pn: Pn;
  stage_index: Entry;
  cmd_pending: boolean;
  cmd_op: Op;
  cmd_tag: boolean;
  ahb_req: boolean;
  ahb_open: boolean;         -- acknowledge seen, waiting for it to fall
  ahb_ack_sync: boolean;

  -- CORE DOMAIN
  core_reset: boolean;
  core_ready: boolean;       -- first sweep after reset has ended
  core_req_sync: boolean;
  core_ahb_reset_sync: boolean;
  core_ack: boolean;
  core_tag: boolean;
  command: CoreCommand;
  engine: EngineState;
  engine_open: boolean;      -- load accepted, handshake not yet closed
  copy: Copy;
  hash: HashMessage;
  sweep: Sweep;
  sweep_pos: 0..ENTRIES;     -- ENTRIES once every entry is written
  table: array [Entry] of Word;
  read: Frame;               -- read done, write-back due
  send: Frame;               -- written back, frame on its way out

  -- CHECKER STATE
  written: array [Key] of boolean;
  taken: array [Key] of boolean;
  doomed: array [Key] of boolean;
  dead: array [Key] of boolean;
  used: array [Key] of array [Pn] of boolean;
  resets_closed: boolean;

-- HELPERS

function next_pn(p: Pn): Pn;
begin
  if p = PN_MAX then
    return 0;
  end;
  return p + 1;
end;

function table_clear(): boolean;
begin
  for e: Entry do
    if table[e].key != 0 | table[e].pn != 0 then
      return false;
    end;
  end;
  return true;
end;

procedure clear_stage();
begin
  stage_key := 0;
  stage_pn := 0;
  stage_index := 0;
end;

procedure engine_idle();
begin
  engine := ENGINE_IDLE;
  engine_open := false;
  undefine copy;
end;

procedure drop_frames();
begin
  read.valid := false;
  undefine read.entry;
  undefine read.key;
  undefine read.pn;
  send.valid := false;
  undefine send.entry;
  undefine send.key;
  undefine send.pn;
end;

-- POWER-UP

startstate "power-up"
  ahb_reset := true;
  clear_stage();
  cmd_pending := false;
  undefine cmd_op;
  cmd_tag := false;
  ahb_req := false;
  ahb_open := false;
  ahb_ack_sync := false;

  core_reset := true;
  core_ready := false;
  core_req_sync := false;
  core_ahb_reset_sync := false;
  core_ack := false;
  core_tag := false;
  command := CMD_IDLE;
  engine_idle();
  hash := HASH_NONE;
  sweep := SWEEP_NONE;
  sweep_pos := 0;
  for e: Entry do
    table[e].key := 0;
    table[e].pn := 0;
  end;
  table[0].key := GARBAGE;
  table[0].pn := PN_MAX;
  table[1].pn := 1;
  drop_frames();

  for k: Key do
    written[k] := false;
    taken[k] := false;
    doomed[k] := false;
    dead[k] := false;
    for p: Pn do
      used[k][p] := false;
    end;
  end;
  resets_closed := false;
end;

-- SOFTWARE ON AHB

ruleset k: Key; i: Entry do
rule "write key registers"
  !ahb_reset & !cmd_pending & k >= 1 & k <= KEYS & !written[k]
==>
begin
  stage_key := k;
  stage_pn := PN_INIT;
  stage_index := i;
  written[k] := true;
end;
end;

rule "write CMD load"
  !ahb_reset & !cmd_pending
==>
begin
  cmd_pending := true;
  cmd_op := LOAD;
  cmd_tag := !cmd_tag;
end;

rule "write CMD zeroize"
  !ahb_reset & !cmd_pending
==>
begin
  cmd_pending := true;
  cmd_op := ZEROIZE;
  cmd_tag := !cmd_tag;
  clear_stage();
  for k: Key do
    doomed[k] := written[k];
  end;
end;

-- AHB SIDE OF THE HANDSHAKE

rule "raise request"
  !ahb_reset & cmd_pending & !ahb_req & !ahb_open & !ahb_ack_sync
==>
begin
  ahb_req := true;
end;

rule "acknowledge reaches AHB"
  !ahb_reset & ahb_ack_sync != core_ack
==>
begin
  ahb_ack_sync := core_ack;
  if core_ack then
    assert ahb_req "acknowledge without a request";
    assert core_tag = cmd_tag "acknowledge of an older command";
    if cmd_op = LOAD then
      taken[stage_key] := true;
      clear_stage();
    end;
    cmd_pending := false;
    undefine cmd_op;
    ahb_req := false;
    ahb_open := true;
  else
    assert ahb_open "acknowledge fell outside a handshake";
    ahb_open := false;
  end;
end;

-- AHB RESET

rule "AHB reset asserted"
  !ahb_reset & !resets_closed
==>
begin
  ahb_reset := true;
  clear_stage();
  cmd_pending := false;
  ahb_req := false;
  ahb_open := false;
  ahb_ack_sync := false;
end;

-- The minimum reset length lets the core see every AHB reset.
rule "AHB reset released"
  ahb_reset & (core_ahb_reset_sync | core_reset)
==>
begin
  ahb_reset := false;
end;

-- CORE SIDE OF THE HANDSHAKE

-- The registered AHB reset leads the request's fall by one AHB cycle, and both
-- cross through equal synchronizers, so the core sees the reset first.
rule "request reaches core"
  !core_reset & !core_ahb_reset_sync & core_req_sync != ahb_req
  & !(ahb_reset & !ahb_req & !core_ahb_reset_sync)
==>
begin
  core_req_sync := ahb_req;
  if ahb_req then
    assert !core_ack "request while acknowledge is high";
  elsif core_ack then
    core_ack := false;
    engine_open := false;
  end;
end;

rule "AHB reset reaches core"
  !core_reset & core_ahb_reset_sync != ahb_reset
==>
begin
  core_ahb_reset_sync := ahb_reset;
  if ahb_reset then
    core_req_sync := false;
    core_ack := false;
    if engine_open then
      copy.discard := true;
      engine_open := false;
    end;
  end;
end;

rule "core accepts command"
  !core_reset & core_ready & core_req_sync & !core_ack & !core_ahb_reset_sync
  & command = CMD_IDLE & sweep = SWEEP_NONE & engine = ENGINE_IDLE
==>
var
  stable: boolean;
begin
  stable := ahb_req & !ahb_reset;
  core_ack := true;
  core_tag := cmd_tag;
  if cmd_op = LOAD then
    command := CMD_LOAD;
    copy.key := stage_key;
    copy.pn := stage_pn;
    copy.index := stage_index;
    copy.garbled := !stable;
    copy.discard := false;
    engine := ENGINE_HASH;
    engine_open := true;
    hash := HASH_REQUEST;
  else
    command := CMD_ZEROIZE;
    sweep := SWEEP_ZEROIZE;
    sweep_pos := 0;
  end;
end;

-- KEY-LOAD ENGINE

rule "AES computes hash subkey"
  !core_reset & hash = HASH_REQUEST
==>
begin
  hash := HASH_DONE;
end;

rule "hash subkey reaches engine"
  !core_reset & hash = HASH_DONE
==>
begin
  assert engine = ENGINE_HASH "hash subkey not expected";
  hash := HASH_NONE;
  engine := ENGINE_WRITE;
end;

-- A load is written only once its handshake has closed, because a core reset
-- before that point makes the core accept the same staged key a second time.
rule "engine writes entry"
  !core_reset & engine = ENGINE_WRITE & !engine_open
  & !(read.valid & read.entry = copy.index)
==>
begin
  assert command = CMD_LOAD "load outside its command";
  if !copy.discard then
    assert !copy.garbled "entry written from unstable staging registers";
    table[copy.index].key := copy.key;
    table[copy.index].pn := copy.pn;
  end;
  engine_idle();
  command := CMD_IDLE;
end;

-- SWEEP

rule "sweep writes entry"
  !core_reset & sweep != SWEEP_NONE & sweep_pos < ENTRIES
  & !(read.valid & read.entry = sweep_pos)
==>
begin
  table[sweep_pos].key := 0;
  table[sweep_pos].pn := 0;
  sweep_pos := sweep_pos + 1;
end;

rule "sweep ends"
  !core_reset & sweep = SWEEP_RESET & sweep_pos = ENTRIES
==>
begin
  assert table_clear() "reset sweep ended with a live entry";
  core_ready := true;
  sweep := SWEEP_NONE;
  sweep_pos := 0;
end;

-- ZEROIZE_DONE waits for the frame that the framer still holds, because that
-- frame read its key before the sweep passed the entry.
rule "zeroize ends"
  !core_reset & sweep = SWEEP_ZEROIZE & sweep_pos = ENTRIES
  & !read.valid & !send.valid
==>
begin
  assert table_clear() "zeroize ended with a live entry";
  assert engine = ENGINE_IDLE & isundefined(copy.key) "engine holds a key after zeroize";
  assert command = CMD_ZEROIZE "zeroize outside its command";
  command := CMD_IDLE;
  for k: Key do
    if doomed[k] then
      dead[k] := true;
    end;
  end;
  sweep := SWEEP_NONE;
  sweep_pos := 0;
end;

-- FRAMES

ruleset e: Entry do
rule "frame reads entry"
  !core_reset & core_ready & !read.valid & !send.valid
==>
begin
  if table[e].pn != 0 then
    read.valid := true;
    read.entry := e;
    read.key := table[e].key;
    read.pn := table[e].pn;
  end;
end;
end;

rule "frame writes back"
  !core_reset & read.valid & !send.valid
==>
begin
  assert table[read.entry].key = read.key & table[read.entry].pn = read.pn
    "entry written between a frame's read and its write-back";
  table[read.entry].pn := next_pn(read.pn);
  send := read;
  read.valid := false;
  undefine read.entry;
  undefine read.key;
  undefine read.pn;
end;

rule "frame sent"
  !core_reset & send.valid
==>
begin
  assert send.key != GARBAGE "frame sent under a power-up key";
  assert send.key != 0 "frame sent under the zero key";
  assert !dead[send.key] "frame sent under a zeroized key";
  assert !used[send.key][send.pn] "key and packet number used twice";
  used[send.key][send.pn] := true;
  send.valid := false;
  undefine send.entry;
  undefine send.key;
  undefine send.pn;
end;

-- CORE RESET

rule "core reset asserted"
  !core_reset & !resets_closed
==>
begin
  core_reset := true;
  core_ready := false;
  core_req_sync := false;
  core_ahb_reset_sync := false;
  core_ack := false;
  command := CMD_IDLE;
  engine_idle();
  hash := HASH_NONE;
  sweep := SWEEP_NONE;
  sweep_pos := 0;
  drop_frames();
end;

rule "core reset released"
  core_reset
==>
begin
  core_reset := false;
  sweep := SWEEP_RESET;
  sweep_pos := 0;
end;

-- ENVIRONMENT

rule "no further resets"
  !resets_closed
==>
begin
  resets_closed := true;
end;

-- PROPERTIES

invariant "staging holds no key that was taken or zeroized"
  stage_key != 0 -> !taken[stage_key] & !doomed[stage_key] & !dead[stage_key];

invariant "engine copy only while a load runs"
  (engine = ENGINE_IDLE) = isundefined(copy.key);

invariant "no usable entry holds a zeroized or power-up key"
  forall e: Entry do
    table[e].pn != 0 & core_ready -> (table[e].key != GARBAGE & table[e].key != 0 & !dead[table[e].key])
  end;

invariant "one command at a time"
  (command = CMD_ZEROIZE -> engine = ENGINE_IDLE)
  & ((sweep = SWEEP_ZEROIZE) = (command = CMD_ZEROIZE));

liveness "every command and frame completes"
  !core_reset & !ahb_reset & !cmd_pending & !ahb_req & !ahb_open & !ahb_ack_sync
  & !core_ack & !core_req_sync & command = CMD_IDLE & sweep = SWEEP_NONE
  & engine = ENGINE_IDLE & hash = HASH_NONE & !read.valid & !send.valid;

cover "zeroize right after a load's acknowledge"
  command = CMD_LOAD & cmd_pending & cmd_op = ZEROIZE;
cover "load and frame on one entry"
  engine = ENGINE_WRITE & read.valid & read.entry = copy.index;
cover "packet number wrapped"
  exists e: Entry do table[e].pn = 0 & table[e].key != 0 end;
cover "load discarded by AHB reset"
  engine != ENGINE_IDLE & copy.discard;
cover "core reset with acknowledge unseen"
  core_reset & ahb_req & cmd_op = LOAD & stage_key != 0;
