-- Cycle model of the merge-and-order pipeline at two lines, one queue and three tracker entries

const
  LINES: 2;
  BANKS: 2;
  LANES: 2;
  ENTRIES: 3;
  DOORBELLS: 2;
  REQUESTS: 4;
  FLUSHES: 1;
  MASK_ISSUING: true;   -- a snapshot taken at an issue edge leaves out the issuing entries

type
  Line: 0..LINES-1;
  Bank: 0..BANKS-1;
  Lane: 0..LANES-1;
  Value: 0..3;
  Word: array [Lane] of Value;
  Mask: array [Lane] of boolean;
  Entry: 0..ENTRIES-1;
  EntrySet: array [Entry] of boolean;
  Order: 0..REQUESTS;
  Side: enum {West, East};
  Request: enum {Empty, Write, Read, Doorbell};
  Operation: enum {FullWrite, PartialWrite, BankRead, SweepRead, ClearValid};
  Phase: enum {Off, Draining, Sweeping, Answering, Clearing, Done};
  WestChoice: 0..9;
  EastChoice: 0..8;

  Input: record
    request: Request;
    line: Line;
    mask: Mask;
    data: Word;
  end;

  TrackerEntry: record
    valid: boolean;
    line: Line;
    mask: Mask;
    data: Word;
    queued: boolean;
    source: Side;
    older: EntrySet;       -- pending same-line writes ahead of this one
    order: Order;          -- arrival order, checking only
  end;

  ReadSlot: record
    valid: boolean;
    line: Line;
    snapshot: EntrySet;
    expected: Word;        -- checking only
    watermark: Order;      -- checking only
  end;

  DoorbellSlot: record
    snapshot: EntrySet;
    watermark: Order;      -- checking only
  end;

  BankIssue: record
    valid: boolean;
    operation: Operation;
    line: Line;
    mask: Mask;
    data: Word;
    order: Order;          -- checking only
    expected: Word;        -- checking only
  end;

  BankMerge: record
    valid: boolean;
    line: Line;
    mask: Mask;
    data: Word;
    order: Order;          -- checking only
  end;

var
  west_input: Input;
  east_input: Input;
  tracker: array [Entry] of TrackerEntry;
  read_slot: array [Side] of ReadSlot;
  doorbell: array [0..DOORBELLS-1] of DoorbellSlot;
  doorbell_count: 0..DOORBELLS;
  issue: array [Bank] of BankIssue;
  merge: array [Bank] of BankMerge;
  memory: array [Line] of Word;
  byte_valid: array [Line] of Mask;

  flush_request: boolean;
  flush_phase: Phase;
  flush_pending: array [Line] of boolean;
  flush_swept: 0..LINES;
  flush_error: boolean;
  group_dirty: boolean;
  flushes: 0..FLUSHES;

  requests: 0..REQUESTS;
  writes: 0..REQUESTS;
  next_order: Order;
  commits: Order;
  reference: array [Line] of Word;
  dirty: array [Line] of Mask;
  committed: array [Line] of Order;   -- one past the last committed order

-- HELPERS

function BankOf(line: Line): Bank;
begin
  return line % BANKS;
end;

function Queued(line: Line): boolean;
begin
  return true;
end;

function MaskOf(kind: 0..2): Mask;
var mask: Mask;
begin
  for lane: Lane do
    mask[lane] := kind = 0 | kind = lane + 1;
  end;
  return mask;
end;

function Full(mask: Mask): boolean;
begin
  return forall lane: Lane do mask[lane] endforall;
end;

function DataOf(count: 0..REQUESTS): Word;
var word: Word;
begin
  for lane: Lane do
    word[lane] := (count + lane) % 3 + 1;
  end;
  return word;
end;

function Merged(old: Word; mask: Mask; data: Word): Word;
var word: Word;
begin
  for lane: Lane do
    if mask[lane] then word[lane] := data[lane]; else word[lane] := old[lane]; end;
  end;
  return word;
end;

function Combined(a: Mask; b: Mask): Mask;
var mask: Mask;
begin
  for lane: Lane do mask[lane] := a[lane] | b[lane]; end;
  return mask;
end;

function NoMask(): Mask;
var mask: Mask;
begin
  for lane: Lane do mask[lane] := false; end;
  return mask;
end;

function Vacant(set: EntrySet): boolean;
begin
  return forall e: Entry do !set[e] endforall;
end;

function FreeEntries(): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: Entry do
    if !tracker[e].valid then count := count + 1; end;
  end;
  return count;
end;

function WestTaken(): boolean;
begin
  switch west_input.request
    case Write: return FreeEntries() > 0;
    case Read: return !read_slot[West].valid;
    case Doorbell: return doorbell_count < DOORBELLS;
  else
    return false;
  end;
end;

function EastTaken(): boolean;
var needed: 0..2;
begin
  needed := 1;
  if west_input.request = Write & WestTaken() then needed := 2; end;
  switch east_input.request
    case Write: return FreeEntries() >= needed;
    case Read: return !read_slot[East].valid;
  else
    return false;
  end;
end;

function Quiet(): boolean;
begin
  return west_input.request = Empty
       & east_input.request = Empty
       & (forall e: Entry do !tracker[e].valid endforall)
       & (forall s: Side do !read_slot[s].valid endforall)
       & doorbell_count = 0
       & (forall b: Bank do !issue[b].valid & !merge[b].valid endforall)
       & flush_phase = Off
       & !flush_request;
end;

procedure Commit(line: Line; mask: Mask; data: Word; order: Order);
begin
  assert committed[line] <= order "same-line writes commit out of arrival order";
  memory[line] := Merged(memory[line], mask, data);
  byte_valid[line] := Combined(byte_valid[line], mask);
  committed[line] := order + 1;
  commits := commits + 1;
end;

procedure Load(var input: Input; choice: 0..9);
begin
  undefine input;
  if choice = 0 then
    input.request := Empty;
    return;
  end;
  requests := requests + 1;
  if choice <= 6 then
    input.request := Write;
    input.line := (choice - 1) / 3;
    input.mask := MaskOf((choice - 1) % 3);
    input.data := DataOf(writes);
    writes := writes + 1;
  elsif choice <= 8 then
    input.request := Read;
    input.line := choice - 7;
  else
    input.request := Doorbell;
  end;
end;

-- CLOCK EDGE

ruleset west: WestChoice; east: EastChoice; ready: boolean do
rule "clock"
  (west = 0 | (requests < REQUESTS & !flush_request & (west_input.request = Empty | WestTaken())))
  & (east = 0 | (requests + (west = 0 ? 1 : 2) <= REQUESTS
                 & !(flush_request & east <= 6)
                 & (east_input.request = Empty | EastTaken())))
  & (!ready | doorbell_count > 0)
==>
var
  live: EntrySet;
  issuing: EntrySet;
  seen: EntrySet;
  slot_busy: array [Side] of boolean;
  doorbells_before: 0..DOORBELLS;
  bank_open: array [Bank] of boolean;
  west_taken: boolean;
  east_taken: boolean;
  west_entry: Entry;
  chosen: 0..ENTRIES;
  reader: 0..2;
  age: Order;
  drained: boolean;
  moved: boolean;
  phase_before: Phase;
  line_before: array [Entry] of Line;
  queued_before: array [Entry] of boolean;
begin
  west_taken := WestTaken();
  east_taken := EastTaken();
  for e: Entry do
    live[e] := tracker[e].valid;
    issuing[e] := false;
    if live[e] then
      line_before[e] := tracker[e].line;
      queued_before[e] := tracker[e].queued;
    end;
  end;
  for s: Side do slot_busy[s] := read_slot[s].valid; end;
  doorbells_before := doorbell_count;
  phase_before := flush_phase;
  for b: Bank do
    bank_open[b] := !(issue[b].valid & issue[b].operation = PartialWrite);
  end;
  moved := west_taken | east_taken;
  drained := (forall e: Entry do !live[e] endforall)
           & west_input.request != Write & west_input.request != Doorbell
           & east_input.request != Write;

  -- DOORBELL OUTPUT
  if ready & Vacant(doorbell[0].snapshot) then
    for e: Entry do
      assert !(live[e] & tracker[e].queued & tracker[e].order < doorbell[0].watermark)
        "doorbell sent before a write of its snapshot issued";
    end;
    moved := true;
    for d: 0..DOORBELLS-2 do
      if d + 1 < doorbell_count then
        doorbell[d] := doorbell[d + 1];
      end;
    end;
    undefine doorbell[doorbell_count - 1];
    doorbell_count := doorbell_count - 1;
  end;

  -- SRAM
  for b: Bank do
    moved := moved | issue[b].valid | merge[b].valid;
    if merge[b].valid then
      Commit(merge[b].line, merge[b].mask, merge[b].data, merge[b].order);
      undefine merge[b];
      merge[b].valid := false;
    end;
    if issue[b].valid then
      alias op: issue[b]; line: issue[b].line do
        switch op.operation
          case FullWrite:
            Commit(line, op.mask, op.data, op.order);
          case PartialWrite:
            merge[b].valid := true;
            merge[b].line := line;
            merge[b].mask := op.mask;
            merge[b].data := op.data;
            merge[b].order := op.order;
          case BankRead:
            assert committed[line] > op.order | memory[line] = op.expected
              "read misses a write ordered before it";
          case SweepRead:
            assert memory[line] = reference[line] "flushed line misses a write";
            assert byte_valid[line] = dirty[line] "flushed byte-valid bits wrong";
            flush_swept := flush_swept + 1;
          case ClearValid:
            byte_valid[line] := NoMask();
        end;
      end;
      undefine issue[b];
      issue[b].valid := false;
    end;
  end;

  -- BANK SCHEDULER
  for b: Bank do
    if bank_open[b] then
      chosen := ENTRIES;
      reader := 2;
      age := REQUESTS;
      for line: Line do
        if BankOf(line) = b & flush_phase = Sweeping & flush_pending[line] & !issue[b].valid then
          issue[b].valid := true;
          issue[b].operation := SweepRead;
          issue[b].line := line;
          flush_pending[line] := false;
        end;
      end;
      if !issue[b].valid then
        for e: Entry do
          if live[e] & BankOf(tracker[e].line) = b & Vacant(tracker[e].older) & tracker[e].order < age then
            chosen := e;
            age := tracker[e].order;
          end;
        end;
        for s: Side do
          if slot_busy[s] & BankOf(read_slot[s].line) = b & Vacant(read_slot[s].snapshot)
             & read_slot[s].watermark <= age then
            chosen := ENTRIES;
            reader := (s = West ? 0 : 1);
            age := read_slot[s].watermark;
          end;
        end;
        if chosen < ENTRIES then
          alias entry: tracker[chosen] do
            issue[b].valid := true;
            issue[b].operation := (Full(entry.mask) ? FullWrite : PartialWrite);
            issue[b].line := entry.line;
            issue[b].mask := entry.mask;
            issue[b].data := entry.data;
            issue[b].order := entry.order;
          end;
          issuing[chosen] := true;
        elsif reader < 2 then
          alias slot: read_slot[(reader = 0 ? West : East)] do
            issue[b].valid := true;
            issue[b].operation := BankRead;
            issue[b].line := slot.line;
            issue[b].order := slot.watermark;
            issue[b].expected := slot.expected;
            undefine slot;
            slot.valid := false;
          end;
          slot_busy[(reader = 0 ? West : East)] := false;
        end;
      end;
      if !issue[b].valid then
        for line: Line do
          if BankOf(line) = b & flush_phase = Clearing & flush_pending[line] & !issue[b].valid then
            issue[b].valid := true;
            issue[b].operation := ClearValid;
            issue[b].line := line;
            flush_pending[line] := false;
          end;
        end;
      end;
    end;
  end;

  -- FREE AT ISSUE
  for b: Bank do
    moved := moved | issue[b].valid;
  end;
  for e: Entry do
    if issuing[e] then
      undefine tracker[e];
      tracker[e].valid := false;
      for f: Entry do
        if live[f] & !issuing[f] then tracker[f].older[e] := false; end;
      end;
      for s: Side do
        if read_slot[s].valid then read_slot[s].snapshot[e] := false; end;
      end;
      for d: 0..DOORBELLS-1 do
        if d < doorbell_count then doorbell[d].snapshot[e] := false; end;
      end;
    end;
  end;

  -- TRACKER COMPARE AND ALLOCATE
  for e: Entry do
    seen[e] := live[e] & !(MASK_ISSUING & issuing[e]);
  end;
  west_entry := 0;
  if west_taken then
    alias input: west_input do
      switch input.request
        case Write:
          for e: Entry do
            if !live[e] then west_entry := e; end;
          end;
          alias entry: tracker[west_entry] do
            entry.valid := true;
            entry.line := input.line;
            entry.mask := input.mask;
            entry.data := input.data;
            entry.queued := Queued(input.line);
            entry.source := West;
            entry.order := next_order;
            for f: Entry do
              entry.older[f] := seen[f] & line_before[f] = input.line;
            end;
          end;
          next_order := next_order + 1;
          reference[input.line] := Merged(reference[input.line], input.mask, input.data);
          dirty[input.line] := Combined(dirty[input.line], input.mask);
          group_dirty := true;
        case Read:
          alias slot: read_slot[West] do
            slot.valid := true;
            slot.line := input.line;
            slot.expected := reference[input.line];
            slot.watermark := next_order;
            for f: Entry do
              slot.snapshot[f] := seen[f] & line_before[f] = input.line;
            end;
          end;
        case Doorbell:
          alias slot: doorbell[doorbell_count] do
            slot.watermark := next_order;
            for f: Entry do
              slot.snapshot[f] := seen[f] & queued_before[f];
            end;
          end;
          doorbell_count := doorbell_count + 1;
      end;
    end;
  end;
  if west_taken & west_input.request = Write then
    seen[west_entry] := true;
    line_before[west_entry] := west_input.line;
  end;
  if east_taken then
    alias input: east_input do
      switch input.request
        case Write:
          for e: Entry do
            if !live[e] & !(west_taken & west_input.request = Write & e = west_entry) then
              chosen := e;
            end;
          end;
          alias entry: tracker[chosen] do
            entry.valid := true;
            entry.line := input.line;
            entry.mask := input.mask;
            entry.data := input.data;
            entry.queued := false;
            entry.source := East;
            entry.order := next_order;
            for f: Entry do
              entry.older[f] := f != chosen & seen[f] & line_before[f] = input.line;
            end;
          end;
          next_order := next_order + 1;
          reference[input.line] := Merged(reference[input.line], input.mask, input.data);
          dirty[input.line] := Combined(dirty[input.line], input.mask);
          group_dirty := true;
        case Read:
          alias slot: read_slot[East] do
            slot.valid := true;
            slot.line := input.line;
            slot.expected := reference[input.line];
            slot.watermark := next_order;
            for f: Entry do
              slot.snapshot[f] := seen[f] & line_before[f] = input.line;
            end;
          end;
      end;
    end;
  end;

  -- INPUT REGISTERS
  if west_taken then undefine west_input; west_input.request := Empty; end;
  if east_taken then undefine east_input; east_input.request := Empty; end;
  if west != 0 then Load(west_input, west); end;
  if east != 0 then Load(east_input, east); end;

  -- FLUSH ENGINE
  switch flush_phase
    case Off:
      if flush_request then flush_phase := Draining; end;
    case Draining:
      if drained then
        if group_dirty then
          flush_phase := Sweeping;
          flush_swept := 0;
          for line: Line do flush_pending[line] := true; end;
        else
          flush_phase := Done;
        end;
      end;
    case Sweeping:
      if flush_swept = LINES then flush_phase := Answering; end;
    case Clearing:
      if forall line: Line do !flush_pending[line] endforall then flush_phase := Done; end;
  end;
  moved := moved | flush_phase != phase_before;

  -- PROGRESS
  if west = 0 & east = 0 & (ready | doorbells_before = 0) & !moved & !Quiet()
     & flush_phase != Answering & flush_phase != Done then
    error "requests wait and nothing moves";
  end;
end;
end;

-- POWER FAIL PINS AND BACK END

rule "power fails"
  !flush_request & flush_phase = Off & flushes < FLUSHES
==>
begin
  flush_request := true;
  flushes := flushes + 1;
end;

rule "power fail request falls"
  flush_request & flush_phase = Done
==>
begin
  flush_request := false;
  flush_phase := Off;
  flush_error := false;
end;

ruleset okay: boolean do
rule "back end answers"
  flush_phase = Answering
==>
begin
  if okay then
    for line: Line do
      flush_pending[line] := true;
      dirty[line] := NoMask();
    end;
    group_dirty := false;
    flush_phase := Clearing;
  else
    flush_error := true;
    flush_phase := Done;
  end;
end;
end;

-- START

startstate "power on"
begin
  undefine west_input;
  west_input.request := Empty;
  undefine east_input;
  east_input.request := Empty;
  for e: Entry do
    undefine tracker[e];
    tracker[e].valid := false;
  end;
  for s: Side do
    undefine read_slot[s];
    read_slot[s].valid := false;
  end;
  undefine doorbell;
  doorbell_count := 0;
  for b: Bank do
    undefine issue[b];
    issue[b].valid := false;
    undefine merge[b];
    merge[b].valid := false;
  end;
  for line: Line do
    for lane: Lane do
      memory[line][lane] := 0;
      reference[line][lane] := 0;
    end;
    byte_valid[line] := NoMask();
    dirty[line] := NoMask();
    committed[line] := 0;
    flush_pending[line] := false;
  end;
  flush_request := false;
  flush_phase := Off;
  flush_swept := 0;
  flush_error := false;
  group_dirty := false;
  flushes := 0;
  requests := 0;
  writes := 0;
  next_order := 0;
  commits := 0;
end;

-- PROPERTIES

invariant "one owner per line"
  forall e: Entry do forall f: Entry do
    tracker[e].valid & tracker[f].valid & e != f & tracker[e].line = tracker[f].line
    -> tracker[e].older[f] = (tracker[f].order < tracker[e].order)
  endforall endforall;

invariant "a write waits only for older writes of its line"
  forall e: Entry do forall f: Entry do
    tracker[e].valid & tracker[e].older[f]
    -> tracker[f].valid & tracker[f].line = tracker[e].line & tracker[f].order < tracker[e].order
  endforall endforall;

invariant "a read waits exactly for older writes of its line"
  forall s: Side do forall f: Entry do
    read_slot[s].valid
    -> read_slot[s].snapshot[f]
       = (tracker[f].valid & tracker[f].line = read_slot[s].line & tracker[f].order < read_slot[s].watermark)
  endforall endforall;

invariant "a later write never holds back a doorbell"
  forall d: 0..DOORBELLS-1 do forall f: Entry do
    d < doorbell_count & doorbell[d].snapshot[f]
    -> tracker[f].valid & tracker[f].queued & tracker[f].order < doorbell[d].watermark
  endforall endforall;

invariant "a partial write holds its bank for two cycles"
  forall b: Bank do !(issue[b].valid & merge[b].valid) endforall;

invariant "no write lost or duplicated"
  Quiet() -> commits = next_order
             & forall line: Line do memory[line] = reference[line] endforall;
