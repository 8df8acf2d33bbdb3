-- CONSTANTS

const
  ENTRIES: 2;
  KEYS: 2;
  PN_MAX: 3;                 -- two-bit packet number, 3 wraps to 0
  FRAME_SPACING: 8;          -- cycles from one frame's read to the next

type
  Entry: 0..ENTRIES-1;
  Key: 0..KEYS;
  LoadKey: 1..KEYS;
  Pn: 0..PN_MAX;
  Gap: 0..FRAME_SPACING-1;

  Word: record
    key: Key;
    pn: Pn;
    parity_ok: boolean;      -- all nine words pass their check
  end;

  Response: record
    usable: boolean;
    parity_error: boolean;
    key: Key;
    pn: Pn;
  end;

  Stage: record
    valid: boolean;
    entry: Entry;
    data: Word;              -- read register, filled one cycle after the read
    expect: Response;        -- what the atomic table returns for this frame
  end;

  Load: record
    valid: boolean;
    entry: Entry;
    key: Key;
    pn: Pn;
    parity_invert: boolean;
  end;

var
  memory: array [Entry] of Word;
  reference: array [Entry] of Word;

  -- FRAMER PORT
  request: boolean;
  request_entry: Entry;
  since_read: Gap;           -- saturates at FRAME_SPACING - 1

  -- READ PIPELINE
  read_issued: Stage;        -- SRAM read in the previous cycle
  read_data: Stage;          -- data in the read register, checked this cycle
  write_back: record
    valid: boolean;
    entry: Entry;
    pn: Pn;
  end;

  -- LOAD AND SWEEP
  load: Load;
  sweep_busy: boolean;
  sweep_pos: Entry;
  core_ready: boolean;       -- first sweep after reset has ended

  -- CHECKER STATE
  load_before_read: boolean;
  back_to_back: boolean;
  last_entry: Entry;

-- HELPERS

function next_pn(p: Pn): Pn;
begin
  if p = PN_MAX then
    return 0;
  end;
  return p + 1;
end;

function lookup(w: Word): Response;
var
  r: Response;
begin
  r.usable := w.pn != 0 & w.parity_ok;
  r.parity_error := !w.parity_ok;
  r.key := w.key;
  r.pn := w.pn;
  return r;
end;

function in_flight(): boolean;
begin
  return read_issued.valid | read_data.valid | write_back.valid;
end;

function in_flight_on(e: Entry): boolean;
begin
  return read_issued.valid & read_issued.entry = e
       | read_data.valid & read_data.entry = e
       | write_back.valid & write_back.entry = e;
end;

-- POWER-UP

ruleset key0: Key; pn0: Pn; parity0: boolean do
startstate "power-up"
  for e: Entry do
    memory[e].key := key0;
    memory[e].pn := pn0;
    memory[e].parity_ok := parity0;
  end;
  memory[1].pn := next_pn(pn0);
  reference := memory;
  request := false;
  undefine request_entry;
  since_read := FRAME_SPACING - 1;
  read_issued.valid := false;
  undefine read_issued.entry;
  undefine read_issued.data;
  undefine read_issued.expect;
  read_data := read_issued;
  write_back.valid := false;
  undefine write_back.entry;
  undefine write_back.pn;
  load.valid := false;
  undefine load.entry;
  undefine load.key;
  undefine load.pn;
  undefine load.parity_invert;
  sweep_busy := true;
  sweep_pos := 0;
  core_ready := false;
  load_before_read := false;
  back_to_back := false;
  undefine last_entry;
end;
end;

-- ONE CLOCK CYCLE

ruleset
  frame_start: boolean; frame_entry: Entry;
  load_start: boolean; load_entry: Entry; load_key: LoadKey; load_pn: Pn; load_invert: boolean;
  zeroize_start: boolean
do
rule "cycle"
  (frame_start | frame_entry = 0)
  & (load_start | load_entry = 0 & load_key = 1 & load_pn = 0 & !load_invert)
  & (!frame_start | !request & core_ready)
  & (!load_start | !load.valid & !sweep_busy & core_ready)
  & (!zeroize_start | !load.valid & !sweep_busy & core_ready & !load_start)
  & (frame_start | load_start | zeroize_start | request | load.valid | sweep_busy | in_flight())
==>
var
  granted: boolean;
  word: Word;
  response: Response;
begin
  -- SRAM PORT, ONE ACCESS A CYCLE
  granted := false;
  if write_back.valid then
    assert memory[write_back.entry].key = reference[write_back.entry].key
      "entry changed under a frame";
    memory[write_back.entry].pn := write_back.pn;
    memory[write_back.entry].parity_ok := true;
  elsif sweep_busy & !in_flight() then
    memory[sweep_pos].key := 0;
    memory[sweep_pos].pn := 0;
    memory[sweep_pos].parity_ok := true;
    reference[sweep_pos] := memory[sweep_pos];
    if sweep_pos = ENTRIES - 1 then
      sweep_busy := false;
      sweep_pos := 0;
      core_ready := true;
    else
      sweep_pos := sweep_pos + 1;
    end;
  elsif load.valid & !in_flight() then
    if request & request_entry = load.entry then
      load_before_read := true;
    end;
    memory[load.entry].key := load.key;
    memory[load.entry].pn := load.pn;
    memory[load.entry].parity_ok := !load.parity_invert;
    reference[load.entry] := memory[load.entry];
    load.valid := false;
    undefine load.entry;
    undefine load.key;
    undefine load.pn;
    undefine load.parity_invert;
  elsif request & since_read = FRAME_SPACING - 1 then
    granted := true;
  end;

  -- CHECK, INCREMENT, WRITE-BACK REGISTER
  write_back.valid := false;
  undefine write_back.entry;
  undefine write_back.pn;
  if read_data.valid then
    response := lookup(read_data.data);
    assert response = read_data.expect "frame got a value that the atomic table does not give";
    if response.usable then
      write_back.valid := true;
      write_back.entry := read_data.entry;
      write_back.pn := next_pn(response.pn);
    end;
  end;

  -- SRAM OUTPUT INTO READ REGISTER
  read_data := read_issued;
  if read_issued.valid then
    read_data.data := memory[read_issued.entry];
  end;

  -- READ GRANT
  read_issued.valid := false;
  undefine read_issued.entry;
  undefine read_issued.data;
  undefine read_issued.expect;
  if granted then
    if !isundefined(last_entry) then
      if last_entry = request_entry & reference[request_entry].pn != 0 then
        back_to_back := true;
      end;
    end;
    last_entry := request_entry;
    word := reference[request_entry];
    read_issued.valid := true;
    read_issued.entry := request_entry;
    read_issued.expect := lookup(word);
    if read_issued.expect.usable & word.pn = PN_MAX then
      reference[request_entry].pn := 0;
    elsif read_issued.expect.usable then
      reference[request_entry].pn := word.pn + 1;
    end;
    request := false;
    undefine request_entry;
    since_read := 0;
  elsif since_read < FRAME_SPACING - 1 then
    since_read := since_read + 1;
  end;

  -- NEW REQUESTS
  if frame_start then
    request := true;
    request_entry := frame_entry;
  end;
  if load_start then
    load.valid := true;
    load.entry := load_entry;
    load.key := load_key;
    load.pn := load_pn;
    load.parity_invert := load_invert;
  end;
  if zeroize_start then
    sweep_busy := true;
    sweep_pos := 0;
  end;
end;
end;

-- PROPERTIES

invariant "table matches the atomic table between frames"
  forall e: Entry do
    !in_flight_on(e) -> memory[e] = reference[e]
  end;

invariant "at most one frame in the pipeline"
  (read_issued.valid ? 1 : 0) + (read_data.valid ? 1 : 0) + (write_back.valid ? 1 : 0) <= 1;

invariant "no frame while the reset sweep runs"
  !core_ready -> !request & !in_flight();

liveness "loads, sweeps and frames complete"
  !load.valid & !sweep_busy & !request & !in_flight();

cover "load written just before a frame's read of its entry"
  load_before_read;
cover "load waited for a frame's write-back on its entry"
  load.valid & in_flight_on(load.entry);
cover "back-to-back frames on one entry"
  back_to_back;
cover "packet number wrapped to 0"
  exists e: Entry do memory[e].pn = 0 & memory[e].key != 0 end;
cover "parity error dropped"
  read_data.valid & !read_data.expect.usable & read_data.expect.parity_error;
