const
  LINES: 2;
  BANKS: 2;
  QUEUED_LINES: 2;      -- lines below this belong to queue 0, the rest to no queue
  LANES: 2;
  SIDE: 2;              -- entries of each side in a bank slice, as at TRACKER_DEPTH 16
  ENTRIES: BANKS * 2 * SIDE;
  DOORBELLS: 3;         -- two for normal traffic and one kept for the flush
  NORMAL_DOORBELLS: 2;
  REQUESTS: 4;
  FLUSHES: 1;
  FAULT: 0;             -- planted fault of a fault run, 0 for none

type
  Line: 0..LINES-1;
  Bank: 0..BANKS-1;
  Lane: 0..LANES-1;
  Slot: 0..SIDE-1;
  Place: 0..2*SIDE-1;
  Entry: 0..ENTRIES-1;
  Value: 0..3;
  Word: array [Lane] of Value;
  Mask: array [Lane] of boolean;
  Side: enum {West, East};
  EntrySet: array [Entry] of boolean;
  Order: 0..REQUESTS;
  Request: enum {Empty, Write, Read, Doorbell};
  Operation: enum {FullWrite, PartialWrite, BankRead, SweepRead, ClearValid};
  Phase: enum {Off, Draining, Sweeping, Answering, Clearing, Done};
  WestChoice: 0..4*LINES+1;
  EastChoice: 0..4*LINES;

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
    order: Order;          -- arrival order, checking only
  end;

  Slice: record
    tail: array [Side] of Slot;       -- the head of each side is slot 0, see Turn
    count: 0..2*SIDE;
    arrival: array [Place] of Side;   -- source of each pending write, oldest first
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
    source: Side;          -- checking only
    order: Order;          -- checking only
    expected: Word;        -- checking only
  end;

  BankMerge: record
    valid: boolean;
    line: Line;
    mask: Mask;
    data: Word;
    source: Side;          -- checking only
    order: Order;          -- checking only
  end;

var
  west_input: Input;
  east_input: Input;
  tracker: array [Entry] of TrackerEntry;
  slice: array [Bank] of Slice;
  issued_before: EntrySet;
  read_slot: array [Side] of ReadSlot;
  doorbell: array [0..DOORBELLS-1] of DoorbellSlot;
  doorbell_count: 0..DOORBELLS;
  issue: array [Bank] of BankIssue;
  merge: array [Bank] of BankMerge;
  memory: array [Line] of Word;
  byte_valid: array [Line] of Mask;

  flush_request: boolean;
  flush_phase: Phase;
  sweep_line: 0..LINES;
  swept: 0..LINES;
  clear_pending: array [Line] of boolean;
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
  return line < QUEUED_LINES;
end;

function Id(b: Bank; s: Side; i: Slot): Entry;
begin
  return (2 * b + (s = West ? 0 : 1)) * SIDE + i;
end;

function EntryBank(e: Entry): Bank;
begin
  return e / (2 * SIDE);
end;

function EntrySide(e: Entry): Side;
begin
  return ((e / SIDE) % 2 = 0 ? West : East);
end;

function EntrySlot(e: Entry): Slot;
begin
  return e % SIDE;
end;

function Next(i: Slot): Slot;
begin
  return (i + 1) % SIDE;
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

function NoEntries(): EntrySet;
var set: EntrySet;
begin
  for e: Entry do set[e] := false; end;
  return set;
end;

function Vacant(set: EntrySet): boolean;
begin
  return forall e: Entry do !set[e] endforall;
end;

-- PENDING WRITES

-- Is a write ahead of a read of target, or of a doorbell when target is LINES?
function Ahead(line: Line; source: Side; order: Order; target: 0..LINES; watermark: Order): boolean;
begin
  if target = LINES then
    return source = West & Queued(line) & order < watermark;
  else
    return line = target & order < watermark;
  end;
end;

function WriteAhead(target: 0..LINES; watermark: Order): boolean;
begin
  for e: Entry do
    if tracker[e].valid then
      if Ahead(tracker[e].line, EntrySide(e), tracker[e].order, target, watermark) then return true; end;
    end;
  end;
  for b: Bank do
    if issue[b].valid then
      if (issue[b].operation = FullWrite | issue[b].operation = PartialWrite)
         & Ahead(issue[b].line, issue[b].source, issue[b].order, target, watermark) then
        return true;
      end;
    end;
    if merge[b].valid then
      if Ahead(merge[b].line, merge[b].source, merge[b].order, target, watermark) then return true; end;
    end;
  end;
  return false;
end;

-- SCHEDULER DECISIONS

-- Fault 5 closes the tracker to writes from the start of the drain and then waits
-- only for the tracker, fault 12 waits only for the inputs.
function Drained(): boolean;
begin
  return (FAULT = 12 | forall b: Bank do slice[b].count = 0 endforall)
       & (FAULT = 5 | west_input.request != Write & west_input.request != Doorbell & east_input.request != Write);
end;

-- fault 8 gives the bank away in the second cycle of a partial write
function Busy(b: Bank): boolean;
begin
  return issue[b].valid & issue[b].operation = PartialWrite & FAULT != 8;
end;

-- Under fault 12 the flush engine takes any bank that is not busy.
function FlushWants(b: Bank): boolean;
begin
  if FAULT = 12 & Busy(b) then return false; end;
  if flush_phase = Sweeping then
    return sweep_line < LINES & BankOf(sweep_line) = b;
  elsif flush_phase = Clearing then
    return exists line: Line do BankOf(line) = b & clear_pending[line] endexists;
  else
    return false;
  end;
end;

function BankOpen(b: Bank): boolean;
begin
  return !Busy(b) & !FlushWants(b);
end;

function SideFull(b: Bank; s: Side): boolean;
begin
  return tracker[Id(b, s, slice[b].tail[s])].valid;
end;

-- Does a west write wait for the bank, or is its west side full, while a write is pending?
function WestPresses(b: Bank): boolean;
begin
  return slice[b].count > 0
       & (SideFull(b, West) | west_input.request = Write & BankOf(west_input.line) = b);
end;

-- fault 15 keeps the east read ahead of the head write, as in the previous release
function WriteFirst(b: Bank): boolean;
begin
  return WestPresses(b) & FAULT != 15;
end;

-- fault 11 lets an east read go before its snapshot empties
function ReadWants(s: Side; b: Bank; credit: boolean): boolean;
begin
  if !read_slot[s].valid then return false; end;
  return BankOf(read_slot[s].line) = b & (s = West | credit)
       & (Vacant(read_slot[s].snapshot) | FAULT = 11 & s = East);
end;

-- Under fault 9 a read holds off the writes of its bank while it waits.
function ReadHolds(s: Side; b: Bank; credit: boolean): boolean;
begin
  if FAULT = 9 & read_slot[s].valid then
    return BankOf(read_slot[s].line) = b;
  end;
  return ReadWants(s, b, credit);
end;

function ReadGoes(s: Side; b: Bank; credit: boolean): boolean;
begin
  if s = West then
    return ReadWants(West, b, credit) & BankOpen(b);
  else
    return ReadWants(East, b, credit) & BankOpen(b) & !ReadHolds(West, b, credit) & !WriteFirst(b);
  end;
end;

function WriteGoes(b: Bank; credit: boolean): boolean;
begin
  return slice[b].count > 0 & BankOpen(b) & !ReadHolds(West, b, credit)
       & (!ReadHolds(East, b, credit) | WriteFirst(b));
end;

function ReadLeaves(s: Side; credit: boolean): boolean;
begin
  return exists b: Bank do ReadGoes(s, b, credit) endexists;
end;

function Room(b: Bank; s: Side; credit: boolean): boolean;
var tail: Slot;
begin
  tail := slice[b].tail[s];
  if !SideFull(b, s) then return true; end;
  -- fault 4 reuses a slot on the edge that issues it
  return FAULT = 4 & WriteGoes(b, credit) & slice[b].arrival[0] = s & tail = 0;
end;

function TrackerBlocked(): boolean;
begin
  return flush_phase != Off & (flush_phase != Draining | FAULT = 5);
end;

-- Fault 16 keeps the flush to the normal doorbells.
function DoorbellLimit(): 0..DOORBELLS;
begin
  return (flush_phase != Off & FAULT != 16 ? DOORBELLS : NORMAL_DOORBELLS);
end;

function WaitingDoorbells(): 0..DOORBELLS+1;
begin
  return doorbell_count + (west_input.request = Doorbell ? 1 : 0);
end;

-- The ingress takes a beat only while the queue has room for it and for every
-- doorbell queued or held at the input. Fault 17 takes beats regardless.
function IngressRoom(): boolean;
begin
  return WaitingDoorbells() < DOORBELLS | FAULT = 17;
end;

function WestTaken(credit: boolean): boolean;
begin
  switch west_input.request
    case Write: return Room(BankOf(west_input.line), West, credit) & !TrackerBlocked();
    case Read: return !read_slot[West].valid | ReadLeaves(West, credit);
    case Doorbell: return doorbell_count < DoorbellLimit();
  else
    return false;
  end;
end;

function EastTaken(credit: boolean): boolean;
begin
  switch east_input.request
    case Write: return Room(BankOf(east_input.line), East, credit) & !TrackerBlocked();
    case Read: return !read_slot[East].valid | ReadLeaves(East, credit);
  else
    return false;
  end;
end;

function Quiet(): boolean;
begin
  return west_input.request = Empty
       & east_input.request = Empty
       & (forall b: Bank do slice[b].count = 0 endforall)
       & (forall s: Side do !read_slot[s].valid endforall)
       & doorbell_count = 0
       & (forall b: Bank do !issue[b].valid & !merge[b].valid endforall)
       & flush_phase = Off
       & !flush_request;
end;

-- Walks the arrival queue of bank b against the rings of both sides.
function SliceInOrder(b: Bank): boolean;
var
  cursor: array [Side] of Slot;
  taken: array [Side] of 0..2*SIDE;
  side: Side;
  last: Order;
  e: Entry;
begin
  for s: Side do
    cursor[s] := 0;
    taken[s] := 0;
  end;
  for p: Place do
    if p < slice[b].count then
      side := slice[b].arrival[p];
      if taken[side] = SIDE then return false; end;
      e := Id(b, side, cursor[side]);
      if !tracker[e].valid then return false; end;
      if BankOf(tracker[e].line) != b then return false; end;
      if p > 0 then
        if tracker[e].order <= last then return false; end;
      end;
      last := tracker[e].order;
      cursor[side] := Next(cursor[side]);
      taken[side] := taken[side] + 1;
    end;
  end;
  for s: Side do
    if slice[b].tail[s] != cursor[s] then return false; end;
    if taken[s] < SIDE then
      if tracker[Id(b, s, cursor[s])].valid then return false; end;
    end;
    if (exists i: Slot do tracker[Id(b, s, i)].valid endexists) != (taken[s] > 0) then return false; end;
  end;
  return true;
end;

-- STATE CHANGES

procedure Commit(line: Line; mask: Mask; data: Word; order: Order);
begin
  assert committed[line] <= order "same-line writes commit out of arrival order";
  memory[line] := Merged(memory[line], mask, data);
  byte_valid[line] := Combined(byte_valid[line], mask);
  committed[line] := order + 1;
  commits := commits + 1;
end;

procedure Enqueue(b: Bank; s: Side; input: Input; order: Order);
var tail: Slot;
begin
  tail := slice[b].tail[s];
  alias entry: tracker[Id(b, s, tail)] do
    entry.valid := true;
    entry.line := input.line;
    entry.mask := input.mask;
    entry.data := input.data;
    entry.order := order;
  end;
  slice[b].tail[s] := Next(tail);
  slice[b].arrival[slice[b].count] := s;
  slice[b].count := slice[b].count + 1;
end;

procedure Accept(input: Input);
begin
  next_order := next_order + 1;
  reference[input.line] := Merged(reference[input.line], input.mask, input.data);
  dirty[input.line] := Combined(dirty[input.line], input.mask);
  group_dirty := true;
end;

procedure TurnSet(var set: EntrySet; b: Bank; s: Side);
var old: EntrySet;
begin
  old := set;
  for i: Slot do
    set[Id(b, s, i)] := old[Id(b, s, Next(i))];
  end;
end;

-- The ring of a side is kept turned so that its head is slot 0, and every entry set
-- turns with it. The slots of a side are alike, so this leaves out only states that
-- differ in where the head pointer stands.
procedure Turn(b: Bank; s: Side);
var old: array [Slot] of TrackerEntry;
begin
  for i: Slot do old[i] := tracker[Id(b, s, i)]; end;
  for i: Slot do tracker[Id(b, s, i)] := old[Next(i)]; end;
  TurnSet(issued_before, b, s);
  for t: Side do
    if read_slot[t].valid then TurnSet(read_slot[t].snapshot, b, s); end;
  end;
  for d: 0..DOORBELLS-1 do
    if d < doorbell_count then TurnSet(doorbell[d].snapshot, b, s); end;
  end;
  slice[b].tail[s] := (slice[b].tail[s] + SIDE - 1) % SIDE;
end;

procedure Load(var input: Input; choice: 0..4*LINES+1);
begin
  undefine input;
  if choice = 0 then
    input.request := Empty;
    return;
  end;
  requests := requests + 1;
  if choice <= 3 * LINES then
    input.request := Write;
    input.line := (choice - 1) / 3;
    input.mask := MaskOf((choice - 1) % 3);
    input.data := DataOf(writes);
    writes := writes + 1;
  elsif choice <= 4 * LINES then
    input.request := Read;
    input.line := choice - 3 * LINES - 1;
  else
    input.request := Doorbell;
  end;
end;

-- CLOCK EDGE

ruleset west: WestChoice; east: EastChoice; ready: boolean; credit: boolean do
rule "clock"
  (west = 0 | (requests < REQUESTS & !flush_request & IngressRoom()
               & (west_input.request = Empty | WestTaken(credit))))
  & (east = 0 | (requests + (west = 0 ? 1 : 2) <= REQUESTS
                 & !(flush_request & east <= 3 * LINES)
                 & (east_input.request = Empty | EastTaken(credit))))
  & (!ready | doorbell_count > 0)
  & (credit | read_slot[East].valid)
==>
var
  west_taken: boolean;
  east_taken: boolean;
  flush_go: array [Bank] of boolean;
  read_go: array [Bank] of array [Side] of boolean;
  write_go: array [Bank] of boolean;
  pressed: array [Bank] of boolean;
  send: boolean;
  drained: boolean;
  valid_before: EntrySet;
  line_before: array [Entry] of Line;
  gone: EntrySet;
  issuing: EntrySet;
  west_entry: Entry;
  west_order: Order;
  held: boolean;
  moved: boolean;
  found: boolean;
  phase_before: Phase;
  side: Side;
  turned: array [Bank] of array [Side] of boolean;
begin
  -- DECISIONS FROM THE REGISTERS
  west_taken := WestTaken(credit);
  east_taken := EastTaken(credit);
  for b: Bank do
    flush_go[b] := FlushWants(b);
    assert !(flush_go[b] & issue[b].valid & issue[b].operation = PartialWrite)
      "flush operation meets the second cycle of a partial write";
    for s: Side do read_go[b][s] := ReadGoes(s, b, credit); end;
    write_go[b] := WriteGoes(b, credit);
    pressed[b] := WestPresses(b);
  end;
  send := ready & doorbell_count > 0;
  if send then send := Vacant(doorbell[0].snapshot); end;
  drained := Drained();
  for e: Entry do
    valid_before[e] := tracker[e].valid;
    if tracker[e].valid then line_before[e] := tracker[e].line; end;
  end;
  gone := issued_before;
  issuing := NoEntries();
  for b: Bank do for s: Side do turned[b][s] := false; end; end;
  phase_before := flush_phase;
  moved := west_taken | east_taken | send | !Vacant(gone);

  -- SRAM
  for b: Bank do
    moved := moved | issue[b].valid | merge[b].valid;
    if merge[b].valid then
      Commit(merge[b].line, merge[b].mask, merge[b].data, merge[b].order);
      if FAULT = 13 then   -- merge marks every byte valid
        for lane: Lane do byte_valid[merge[b].line][lane] := true; end;
      end;
      undefine merge[b];
      merge[b].valid := false;
    end;
    if issue[b].valid then
      alias op: issue[b]; line: issue[b].line do
        switch op.operation
          case FullWrite:
            if !(FAULT = 14 & op.source = East) then   -- east full write lost
              Commit(line, op.mask, op.data, op.order);
            end;
          case PartialWrite:
            merge[b].valid := true;
            merge[b].line := line;
            merge[b].mask := op.mask;
            merge[b].data := op.data;
            merge[b].source := op.source;
            merge[b].order := op.order;
          case BankRead:
            assert !WriteAhead(line, op.order) "read passes a write ordered before it";
            assert committed[line] > op.order | memory[line] = op.expected
              "read returns data other than the writes ordered before it";
          case SweepRead:
            assert memory[line] = reference[line] "flushed line misses a write";
            assert byte_valid[line] = dirty[line] "flushed byte-valid bits wrong";
            assert west_input.request != Write & east_input.request != Write
              "flush sweeps past a write held at the input";
            swept := swept + 1;
          case ClearValid:
            byte_valid[line] := NoMask();
        end;
      end;
      undefine issue[b];
      issue[b].valid := false;
    end;
  end;

  -- DOORBELL OUTPUT
  if send then
    assert !WriteAhead(LINES, doorbell[0].watermark) "doorbell sent before a write of its queue committed";
    for d: 0..DOORBELLS-2 do
      if d + 1 < doorbell_count then
        doorbell[d] := doorbell[d + 1];
      end;
    end;
    undefine doorbell[doorbell_count - 1];
    doorbell_count := doorbell_count - 1;
  end;

  -- BANK ISSUE
  for b: Bank do
    if flush_go[b] then
      issue[b].valid := true;
      if flush_phase = Sweeping then
        issue[b].operation := SweepRead;
        issue[b].line := sweep_line;
        sweep_line := sweep_line + 1;
      else
        issue[b].operation := ClearValid;
        found := false;
        for line: Line do
          if BankOf(line) = b & clear_pending[line] & !found then
            issue[b].line := line;
            clear_pending[line] := false;
            found := true;
          end;
        end;
      end;
    elsif read_go[b][West] | read_go[b][East] then
      side := (read_go[b][West] ? West : East);
      assert side = West | !pressed[b] "east read passes a write that the west side waits for";
      alias read: read_slot[side] do
        issue[b].valid := true;
        issue[b].operation := BankRead;
        issue[b].line := read.line;
        issue[b].order := read.watermark;
        issue[b].expected := read.expected;
        undefine read;
        read.valid := false;
      end;
    elsif write_go[b] then
      side := slice[b].arrival[0];
      turned[b][side] := true;
      alias entry: tracker[Id(b, side, 0)] do
        issue[b].valid := true;
        issue[b].operation := (Full(entry.mask) ? FullWrite : PartialWrite);
        issue[b].line := entry.line;
        issue[b].mask := entry.mask;
        issue[b].data := entry.data;
        issue[b].source := side;
        issue[b].order := entry.order;
        undefine entry;
        entry.valid := false;
      end;
      for p: Place do
        if p + 1 < slice[b].count then
          slice[b].arrival[p] := slice[b].arrival[p + 1];
        end;
      end;
      undefine slice[b].arrival[slice[b].count - 1];
      slice[b].count := slice[b].count - 1;
      issuing[Id(b, side, 0)] := true;
    end;
    moved := moved | issue[b].valid;
  end;

  -- SNAPSHOT UPDATE
  -- As built, an entry leaves the snapshots one edge after it issues, from the
  -- registered issue vector. Fault 3 drops it on the issue edge, as first planned.
  if FAULT = 3 then
    gone := issuing;
    for e: Entry do valid_before[e] := valid_before[e] & !issuing[e]; end;
    issued_before := NoEntries();
  else
    issued_before := issuing;
  end;
  for s: Side do
    if read_slot[s].valid then
      for e: Entry do
        read_slot[s].snapshot[e] := read_slot[s].snapshot[e] & !gone[e];
      end;
    end;
  end;
  for d: 0..DOORBELLS-1 do
    if d < doorbell_count then
      for e: Entry do
        doorbell[d].snapshot[e] := doorbell[d].snapshot[e] & !gone[e];
      end;
    end;
  end;

  -- TRACKER COMPARE AND ALLOCATE
  west_entry := 0;
  west_order := next_order;
  held := false;
  if west_taken then
    alias input: west_input do
      switch input.request
        case Write:
          west_entry := Id(BankOf(input.line), West, slice[BankOf(input.line)].tail[West]);
          -- fault 1 queues an east write to the same bank on this edge ahead of it
          held := FAULT = 1 & east_taken & east_input.request = Write & BankOf(east_input.line) = BankOf(input.line);
          if !held then Enqueue(BankOf(input.line), West, input, west_order); end;
          Accept(input);
        case Read:
          alias read: read_slot[West] do
            read.valid := true;
            read.line := input.line;
            read.expected := reference[input.line];
            read.watermark := next_order;
            for e: Entry do
              read.snapshot[e] := valid_before[e] & line_before[e] = input.line;
            end;
          end;
        case Doorbell:
          alias bell: doorbell[doorbell_count] do
            bell.watermark := next_order;
            for e: Entry do
              -- fault 7 takes east writes too, fault 10 only the oldest write of each side
            bell.snapshot[e] := valid_before[e] & (FAULT = 7 | EntrySide(e) = West) & Queued(line_before[e])
                                & !(FAULT = 10 & EntrySlot(e) != 0);
            end;
          end;
          doorbell_count := doorbell_count + 1;
      end;
    end;
  end;
  if east_taken then
    alias input: east_input do
      switch input.request
        case Write:
          Enqueue(BankOf(input.line), East, input, next_order);
          if held then Enqueue(BankOf(west_input.line), West, west_input, west_order); end;
          Accept(input);
        case Read:
          alias read: read_slot[East] do
            read.valid := true;
            read.line := input.line;
            read.expected := reference[input.line];
            read.watermark := next_order;
            for e: Entry do
              read.snapshot[e] := valid_before[e] & line_before[e] = input.line;
            end;
            -- A west write to the line on the same edge is older. Fault 2 leaves it out.
            if west_taken & west_input.request = Write & west_input.line = input.line & FAULT != 2 then
              read.snapshot[west_entry] := true;
            end;
          end;
      end;
    end;
  end;

  -- HEAD TO SLOT 0
  for b: Bank do
    for s: Side do
      if turned[b][s] then Turn(b, s); end;
    end;
  end;

  -- INPUT REGISTERS
  if west_taken then undefine west_input; west_input.request := Empty; end;
  if east_taken then undefine east_input; east_input.request := Empty; end;
  if west != 0 then Load(west_input, west); end;
  if east != 0 then Load(east_input, east); end;

  -- FLUSH ENGINE
  -- fault 6 lets the drain count the entries that issue on this edge as gone
  if FAULT = 6 then drained := Drained(); end;
  switch flush_phase
    case Off:
      if flush_request then flush_phase := Draining; end;
    case Draining:
      if drained then
        if group_dirty then
          flush_phase := Sweeping;
          sweep_line := 0;
          swept := 0;
        else
          flush_phase := Done;
        end;
      end;
    case Sweeping:
      if swept = LINES then flush_phase := Answering; end;
    case Clearing:
      if forall line: Line do !clear_pending[line] endforall then flush_phase := Done; end;
  end;
  moved := moved | flush_phase != phase_before;

  -- PROGRESS
  -- A flush must finish whatever the doorbell output does, so only outside a flush
  -- may an edge without a doorbell ready leave everything waiting.
  if west = 0 & east = 0 & credit & !moved & !Quiet()
     & flush_phase != Answering & flush_phase != Done then
    if ready | doorbell_count = 0 then
      error "requests wait and nothing moves";
    elsif flush_phase != Off then
      error "flush waits for the doorbell output";
    end;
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
  sweep_line := 0;
  swept := 0;
end;

ruleset okay: boolean do
rule "back end answers"
  flush_phase = Answering
==>
begin
  if okay then
    for line: Line do
      clear_pending[line] := true;
      dirty[line] := NoMask();
    end;
    group_dirty := false;
    flush_phase := Clearing;
  else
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
  for b: Bank do
    undefine slice[b];
    for s: Side do slice[b].tail[s] := 0; end;
    slice[b].count := 0;
  end;
  issued_before := NoEntries();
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
    clear_pending[line] := false;
  end;
  flush_request := false;
  flush_phase := Off;
  sweep_line := 0;
  swept := 0;
  group_dirty := false;
  flushes := 0;
  requests := 0;
  writes := 0;
  next_order := 0;
  commits := 0;
end;

-- PROPERTIES

invariant "writes of a bank issue in arrival order"
  forall b: Bank do SliceInOrder(b) endforall;

invariant "a read waits exactly for older writes of its line"
  forall s: Side do forall e: Entry do
    read_slot[s].valid
    -> ((read_slot[s].snapshot[e] & !issued_before[e])
        -> tracker[e].valid & tracker[e].line = read_slot[s].line & tracker[e].order < read_slot[s].watermark)
       & ((tracker[e].valid & tracker[e].line = read_slot[s].line & tracker[e].order < read_slot[s].watermark)
          -> read_slot[s].snapshot[e])
  endforall endforall;

invariant "a later write never holds back a doorbell"
  forall d: 0..DOORBELLS-1 do forall e: Entry do
    (d < doorbell_count & doorbell[d].snapshot[e] & !issued_before[e])
    -> tracker[e].valid & EntrySide(e) = West & Queued(tracker[e].line) & tracker[e].order < doorbell[d].watermark
  endforall endforall;

invariant "a doorbell waits for every earlier write of its queue"
  forall d: 0..DOORBELLS-1 do forall e: Entry do
    (d < doorbell_count & tracker[e].valid & EntrySide(e) = West & Queued(tracker[e].line)
     & tracker[e].order < doorbell[d].watermark)
    -> doorbell[d].snapshot[e]
  endforall endforall;

invariant "queued doorbells and the one at the input fit the queue"
  WaitingDoorbells() <= DOORBELLS;

invariant "an entry leaves every snapshot before it is allocated again"
  forall e: Entry do issued_before[e] -> !tracker[e].valid endforall;

invariant "a partial write holds its bank for two cycles"
  forall b: Bank do !(issue[b].valid & merge[b].valid) endforall;

invariant "no write lost or duplicated"
  Quiet() -> commits = next_order
             & forall line: Line do memory[line] = reference[line] endforall;
