-- Message model of the merge-and-order protocol with the power-fail flush

const
  LINES: 2;
  LANES: 2;
  ENTRIES: 3;
  DOORBELLS: 2;
  DEPTH: 1;
  WEST_REQUESTS: 2;
  EAST_REQUESTS: 1;
  FLUSHES: 2;
  WRITES: WEST_REQUESTS + EAST_REQUESTS;
  WAIT_FOR_RELEASE: true;   -- a new flush waits until the last release has reached the tracker

type
  Line: 0..LINES-1;
  Lane: 0..LANES-1;
  Value: 0..3;
  Word: array [Lane] of Value;
  Mask: array [Lane] of boolean;
  Entry: 0..ENTRIES-1;
  EntrySet: array [Entry] of boolean;
  Order: 0..WRITES;
  Side: enum {West, East};
  Phase: enum {Off, Draining, Sweeping, Answering, Clearing, Done};
  Kind: enum {
    Write, Read, Doorbell, Fence, Resume,          -- to the merge from either side
    Block, Release,                                -- flush engine to either side
    Drain, Drained,                                -- flush engine and merge
    BankWrite, BankRead, SweepRead, ClearValid,    -- to a bank
    ReadData, WriteDone,                           -- to either side
    SweepData, Beat, Response,                     -- flush path and back end
    DoorbellOut
  };
  WestChoice: 1..9;
  EastChoice: 1..8;

  Message: record
    kind: Kind;
    line: Line;
    mask: Mask;
    data: Word;
    side: Side;
    okay: boolean;
    order: Order;          -- checking only
    expected: Word;        -- checking only
  end;

  Channel: record
    count: 0..DEPTH;
    slot: array [0..DEPTH-1] of Message;
  end;

  TrackerEntry: record
    valid: boolean;
    line: Line;
    mask: Mask;
    data: Word;
    queued: boolean;
    order: Order;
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

var
  west_to_merge: Channel;
  east_to_merge: Channel;
  flush_to_side: array [Side] of Channel;
  reply: array [Side] of Channel;
  to_bank: array [Line] of Channel;
  flush_to_merge: Channel;
  merge_to_flush: Channel;
  bank_to_flush: Channel;
  flush_to_back_end: Channel;
  back_end_to_flush: Channel;
  doorbell_out: Channel;

  blocked: array [Side] of boolean;
  sent: array [Side] of 0..WEST_REQUESTS;
  reads_open: array [Side] of boolean;
  write_open: boolean;

  tracker: array [Entry] of TrackerEntry;
  read_slot: array [Side] of ReadSlot;
  doorbell: array [0..DOORBELLS-1] of DoorbellSlot;
  doorbell_count: 0..DOORBELLS;
  fenced: array [Side] of boolean;
  draining: boolean;

  memory: array [Line] of Word;
  byte_valid: array [Line] of Mask;

  flush_request: boolean;
  flush_done: boolean;
  flush_error: boolean;
  flush_phase: Phase;
  flush_line: 0..LINES;
  group_dirty: boolean;
  flushes: 0..FLUSHES;
  back_end_beats: 0..LINES;
  image: array [Line] of Word;

  writes: 0..WRITES;
  next_order: Order;
  commits: Order;
  reference: array [Line] of Word;
  dirty: array [Line] of Mask;
  written: array [Line] of Mask;
  committed: array [Line] of Order;   -- one past the last committed order
  last_doorbell: Order;

-- CHANNELS

function Room(channel: Channel): boolean;
begin
  return channel.count < DEPTH;
end;

function Carries(channel: Channel; kind: Kind): boolean;
begin
  return exists i: 0..DEPTH-1 do i < channel.count & channel.slot[i].kind = kind endexists;
end;

procedure Send(var channel: Channel; message: Message);
begin
  assert channel.count < DEPTH "channel overflow";
  channel.slot[channel.count] := message;
  channel.count := channel.count + 1;
end;

procedure Pop(var channel: Channel);
begin
  for i: 0..DEPTH-1 do
    if i + 1 < channel.count then channel.slot[i] := channel.slot[i + 1]; end;
  end;
  undefine channel.slot[channel.count - 1];
  channel.count := channel.count - 1;
end;

procedure Empty(var channel: Channel);
begin
  undefine channel;
  channel.count := 0;
end;

function Signal(kind: Kind): Message;
var message: Message;
begin
  undefine message;
  message.kind := kind;
  return message;
end;

-- DATA

function MaskOf(kind: 0..2): Mask;
var mask: Mask;
begin
  for lane: Lane do mask[lane] := kind = 0 | kind = lane + 1; end;
  return mask;
end;

function DataOf(count: Order): Word;
var word: Word;
begin
  for lane: Lane do word[lane] := (count + lane) % 3 + 1; end;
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

function FreeEntry(): boolean;
begin
  return exists e: Entry do !tracker[e].valid endexists;
end;

function Quiet(): boolean;
begin
  return west_to_merge.count = 0 & east_to_merge.count = 0
       & (forall s: Side do flush_to_side[s].count = 0 & reply[s].count = 0
                          & !read_slot[s].valid & !reads_open[s] & !fenced[s] & !blocked[s] endforall)
       & (forall line: Line do to_bank[line].count = 0 endforall)
       & flush_to_merge.count = 0 & merge_to_flush.count = 0 & bank_to_flush.count = 0
       & flush_to_back_end.count = 0 & back_end_to_flush.count = 0 & doorbell_out.count = 0
       & (forall e: Entry do !tracker[e].valid endforall)
       & doorbell_count = 0 & !write_open & !draining
       & flush_phase = Off & !flush_request;
end;

-- WEST AND EAST REQUESTERS

function Request(choice: WestChoice; side: Side): Message;
var message: Message;
begin
  undefine message;
  message.side := side;
  if choice <= 6 then
    message.kind := Write;
    message.line := (choice - 1) / 3;
    message.mask := MaskOf((choice - 1) % 3);
    message.data := DataOf(writes);
  elsif choice <= 8 then
    message.kind := Read;
    message.line := choice - 7;
  else
    message.kind := Doorbell;
  end;
  return message;
end;

ruleset choice: WestChoice do
rule "west request"
  !blocked[West] & sent[West] < WEST_REQUESTS & Room(west_to_merge)
  & (choice < 7 | choice > 8 | !reads_open[West])
==>
begin
  Send(west_to_merge, Request(choice, West));
  if choice <= 6 then writes := writes + 1; end;
  if choice = 7 | choice = 8 then reads_open[West] := true; end;
  sent[West] := sent[West] + 1;
end;
end;

ruleset choice: EastChoice do
rule "east request"
  sent[East] < EAST_REQUESTS & Room(east_to_merge)
  & (choice <= 6 -> !blocked[East] & !write_open)
  & (choice > 6 -> !reads_open[East])
==>
begin
  Send(east_to_merge, Request(choice, East));
  if choice <= 6 then
    writes := writes + 1;
    write_open := true;
  else
    reads_open[East] := true;
  end;
  sent[East] := sent[East] + 1;
end;
end;

function RoomToMerge(side: Side): boolean;
begin
  if side = West then return Room(west_to_merge); else return Room(east_to_merge); end;
end;

ruleset side: Side do
rule "side takes flush signal"
  flush_to_side[side].count > 0 & RoomToMerge(side)
==>
var marker: Message;
begin
  switch flush_to_side[side].slot[0].kind
    case Block:
      if blocked[side] then error "block while blocked"; end;
      blocked[side] := true;
      marker := Signal(Fence);
    case Release:
      if !blocked[side] then error "release while open"; end;
      blocked[side] := false;
      marker := Signal(Resume);
  else
    error "side receives an unexpected message";
  end;
  marker.side := side;
  if side = West then Send(west_to_merge, marker); else Send(east_to_merge, marker); end;
  Pop(flush_to_side[side]);
end;

rule "side takes reply"
  reply[side].count > 0
==>
begin
  switch reply[side].slot[0].kind
    case ReadData:
      if !reads_open[side] then error "read data without a read"; end;
      reads_open[side] := false;
    case WriteDone:
      if side = West | !write_open then error "write response without a write"; end;
      write_open := false;
  else
    error "side receives an unexpected reply";
  end;
  Pop(reply[side]);
end;
end;

-- MERGE AND ORDER UNIT

function Acceptable(message: Message): boolean;
begin
  switch message.kind
    case Write: return FreeEntry() & (message.side = West | Room(reply[East]));
    case Read: return !read_slot[message.side].valid;
    case Doorbell: return doorbell_count < DOORBELLS;
  else
    return true;
  end;
end;

procedure Accept(message: Message);
var chosen: Entry;
begin
  alias side: message.side; line: message.line do
    switch message.kind
      case Write:
        if fenced[side] then error "write reaches the tracker after the fence"; end;
        for e: Entry do
          if !tracker[e].valid then chosen := e; end;
        end;
        alias entry: tracker[chosen] do
          entry.valid := true;
          entry.line := line;
          entry.mask := message.mask;
          entry.data := message.data;
          entry.queued := side = West;
          entry.order := next_order;
        end;
        next_order := next_order + 1;
        reference[line] := Merged(reference[line], message.mask, message.data);
        dirty[line] := Combined(dirty[line], message.mask);
        written[line] := Combined(written[line], message.mask);
        group_dirty := true;
        if side = East then Send(reply[East], Signal(WriteDone)); end;
      case Read:
        if fenced[side] & side = West then error "west read after the fence"; end;
        alias slot: read_slot[side] do
          slot.valid := true;
          slot.line := line;
          slot.expected := reference[line];
          slot.watermark := next_order;
          for f: Entry do
            slot.snapshot[f] := tracker[f].valid & tracker[f].line = line;
          end;
        end;
      case Doorbell:
        if fenced[side] | side = East then error "doorbell after the fence"; end;
        alias slot: doorbell[doorbell_count] do
          slot.watermark := next_order;
          for f: Entry do
            slot.snapshot[f] := tracker[f].valid & tracker[f].queued;
          end;
        end;
        doorbell_count := doorbell_count + 1;
      case Fence:
        if fenced[side] then error "second fence"; end;
        fenced[side] := true;
      case Resume:
        if !fenced[side] | draining then error "resume without a fence"; end;
        fenced[side] := false;
    else
      error "merge receives an unexpected request";
    end;
  end;
end;

rule "merge takes west request"
  west_to_merge.count > 0 & Acceptable(west_to_merge.slot[0])
==>
begin
  Accept(west_to_merge.slot[0]);
  Pop(west_to_merge);
end;

rule "merge takes east request"
  east_to_merge.count > 0 & Acceptable(east_to_merge.slot[0])
==>
begin
  Accept(east_to_merge.slot[0]);
  Pop(east_to_merge);
end;

ruleset e: Entry do
rule "merge issues write"
  tracker[e].valid & Room(to_bank[tracker[e].line])
  & !(exists f: Entry do
        tracker[f].valid & tracker[f].line = tracker[e].line & tracker[f].order < tracker[e].order
      endexists)
==>
var message: Message;
begin
  message := Signal(BankWrite);
  message.line := tracker[e].line;
  message.mask := tracker[e].mask;
  message.data := tracker[e].data;
  message.order := tracker[e].order;
  Send(to_bank[tracker[e].line], message);
  undefine tracker[e];
  tracker[e].valid := false;
  for s: Side do
    if read_slot[s].valid then read_slot[s].snapshot[e] := false; end;
  end;
  for d: 0..DOORBELLS-1 do
    if d < doorbell_count then doorbell[d].snapshot[e] := false; end;
  end;
end;
end;

ruleset side: Side do
rule "merge issues read"
  read_slot[side].valid & Vacant(read_slot[side].snapshot) & Room(to_bank[read_slot[side].line])
==>
var message: Message;
begin
  message := Signal(BankRead);
  message.line := read_slot[side].line;
  message.side := side;
  message.order := read_slot[side].watermark;
  message.expected := read_slot[side].expected;
  Send(to_bank[read_slot[side].line], message);
  undefine read_slot[side];
  read_slot[side].valid := false;
end;
end;

rule "merge sends doorbell"
  doorbell_count > 0 & Vacant(doorbell[0].snapshot) & Room(doorbell_out)
==>
var message: Message;
begin
  for e: Entry do
    assert !(tracker[e].valid & tracker[e].queued & tracker[e].order < doorbell[0].watermark)
      "doorbell sent before a write of its snapshot issued";
  end;
  message := Signal(DoorbellOut);
  message.order := doorbell[0].watermark;
  Send(doorbell_out, message);
  for d: 0..DOORBELLS-2 do
    if d + 1 < doorbell_count then doorbell[d] := doorbell[d + 1]; end;
  end;
  undefine doorbell[doorbell_count - 1];
  doorbell_count := doorbell_count - 1;
end;

rule "merge takes drain"
  flush_to_merge.count > 0
==>
begin
  if flush_to_merge.slot[0].kind != Drain | draining then error "merge receives an unexpected drain"; end;
  draining := true;
  Pop(flush_to_merge);
end;

rule "merge reports drained"
  draining & fenced[West] & fenced[East] & Room(merge_to_flush)
  & (forall e: Entry do !tracker[e].valid endforall)
==>
begin
  Send(merge_to_flush, Signal(Drained));
  draining := false;
end;

rule "doorbell leaves east"
  doorbell_out.count > 0
==>
begin
  if doorbell_out.slot[0].kind != DoorbellOut then error "unexpected doorbell message"; end;
  assert doorbell_out.slot[0].order >= last_doorbell "doorbells leave out of arrival order";
  last_doorbell := doorbell_out.slot[0].order;
  Pop(doorbell_out);
end;

-- BANKS

function Executable(line: Line): boolean;
begin
  if to_bank[line].count = 0 then return false; end;
  switch to_bank[line].slot[0].kind
    case BankRead: return Room(reply[to_bank[line].slot[0].side]);
    case SweepRead: return Room(bank_to_flush);
  else
    return true;
  end;
end;

ruleset line: Line do
rule "bank executes"
  Executable(line)
==>
var message: Message;
begin
  alias op: to_bank[line].slot[0] do
    switch op.kind
      case BankWrite:
        assert committed[line] <= op.order "same-line writes commit out of arrival order";
        memory[line] := Merged(memory[line], op.mask, op.data);
        byte_valid[line] := Combined(byte_valid[line], op.mask);
        committed[line] := op.order + 1;
        commits := commits + 1;
      case BankRead:
        assert committed[line] > op.order | memory[line] = op.expected
          "read misses a write ordered before it";
        message := Signal(ReadData);
        message.data := memory[line];
        Send(reply[op.side], message);
      case SweepRead:
        assert memory[line] = reference[line] "flushed line misses a write";
        assert byte_valid[line] = dirty[line] "flushed byte-valid bits wrong";
        message := Signal(SweepData);
        message.line := line;
        message.data := memory[line];
        message.mask := byte_valid[line];
        Send(bank_to_flush, message);
      case ClearValid:
        byte_valid[line] := NoMask();
    else
      error "bank receives an unexpected message";
    end;
  end;
  Pop(to_bank[line]);
end;
end;

-- FLUSH ENGINE AND BACK END

rule "power fails"
  !flush_request & flush_phase = Off & flushes < FLUSHES
==>
begin
  flush_request := true;
  flushes := flushes + 1;
end;

rule "flush blocks writes"
  flush_request & flush_phase = Off & !(WAIT_FOR_RELEASE & (fenced[West] | fenced[East]))
  & Room(flush_to_side[West]) & Room(flush_to_side[East]) & Room(flush_to_merge)
==>
begin
  Send(flush_to_side[West], Signal(Block));
  Send(flush_to_side[East], Signal(Block));
  Send(flush_to_merge, Signal(Drain));
  flush_phase := Draining;
end;

rule "flush takes drained"
  merge_to_flush.count > 0
==>
begin
  if merge_to_flush.slot[0].kind != Drained | flush_phase != Draining then
    error "flush engine receives an unexpected drained";
  end;
  if group_dirty then
    flush_phase := Sweeping;
    flush_line := 0;
  else
    flush_phase := Done;
    flush_done := true;
  end;
  Pop(merge_to_flush);
end;

rule "flush sweeps a line"
  flush_phase = Sweeping & flush_line < LINES & Room(to_bank[flush_line])
==>
var message: Message;
begin
  message := Signal(SweepRead);
  message.line := flush_line;
  Send(to_bank[flush_line], message);
  flush_line := flush_line + 1;
end;

rule "flush forwards a beat"
  bank_to_flush.count > 0 & Room(flush_to_back_end)
==>
var message: Message;
begin
  if bank_to_flush.slot[0].kind != SweepData | flush_phase != Sweeping then
    error "flush engine receives unexpected data";
  end;
  message := bank_to_flush.slot[0];
  message.kind := Beat;
  Send(flush_to_back_end, message);
  Pop(bank_to_flush);
end;

rule "back end takes a beat"
  flush_to_back_end.count > 0 & back_end_beats < LINES
==>
begin
  alias beat: flush_to_back_end.slot[0] do
    if beat.kind != Beat then error "back end receives an unexpected message"; end;
    image[beat.line] := Merged(image[beat.line], beat.mask, beat.data);
  end;
  back_end_beats := back_end_beats + 1;
  Pop(flush_to_back_end);
end;

ruleset okay: boolean do
rule "back end answers"
  back_end_beats = LINES & Room(back_end_to_flush)
==>
var message: Message;
begin
  message := Signal(Response);
  message.okay := okay;
  Send(back_end_to_flush, message);
  back_end_beats := 0;
end;
end;

rule "flush takes response"
  back_end_to_flush.count > 0
==>
begin
  if back_end_to_flush.slot[0].kind != Response | flush_phase != Sweeping | flush_line != LINES then
    error "flush engine receives an unexpected response";
  end;
  if back_end_to_flush.slot[0].okay then
    for line: Line do
      for lane: Lane do
        assert !written[line][lane] | image[line][lane] = memory[line][lane]
          "back end copy differs after a clean flush";
      end;
      dirty[line] := NoMask();
    end;
    group_dirty := false;
    flush_phase := Clearing;
    flush_line := 0;
  else
    flush_error := true;
    flush_phase := Done;
    flush_done := true;
  end;
  Pop(back_end_to_flush);
end;

rule "flush clears a line"
  flush_phase = Clearing & flush_line < LINES & Room(to_bank[flush_line])
==>
var message: Message;
begin
  message := Signal(ClearValid);
  message.line := flush_line;
  Send(to_bank[flush_line], message);
  flush_line := flush_line + 1;
  if flush_line = LINES then
    flush_phase := Done;
    flush_done := true;
  end;
end;

rule "power fail request falls"
  flush_request & flush_done & Room(flush_to_side[West]) & Room(flush_to_side[East])
==>
begin
  flush_request := false;
  flush_done := false;
  flush_error := false;
  flush_phase := Off;
  undefine flush_line;
  Send(flush_to_side[West], Signal(Release));
  Send(flush_to_side[East], Signal(Release));
end;

rule "rest"
  Quiet()
==>
begin
end;

-- START

startstate "power on"
begin
  Empty(west_to_merge);
  Empty(east_to_merge);
  Empty(flush_to_merge);
  Empty(merge_to_flush);
  Empty(bank_to_flush);
  Empty(flush_to_back_end);
  Empty(back_end_to_flush);
  Empty(doorbell_out);
  for s: Side do
    Empty(flush_to_side[s]);
    Empty(reply[s]);
    blocked[s] := false;
    sent[s] := 0;
    reads_open[s] := false;
    fenced[s] := false;
    undefine read_slot[s];
    read_slot[s].valid := false;
  end;
  write_open := false;
  for e: Entry do
    undefine tracker[e];
    tracker[e].valid := false;
  end;
  undefine doorbell;
  doorbell_count := 0;
  draining := false;
  for line: Line do
    Empty(to_bank[line]);
    for lane: Lane do
      memory[line][lane] := 0;
      reference[line][lane] := 0;
      image[line][lane] := 0;
    end;
    byte_valid[line] := NoMask();
    dirty[line] := NoMask();
    written[line] := NoMask();
    committed[line] := 0;
  end;
  flush_request := false;
  flush_done := false;
  flush_error := false;
  flush_phase := Off;
  undefine flush_line;
  group_dirty := false;
  flushes := 0;
  back_end_beats := 0;
  writes := 0;
  next_order := 0;
  commits := 0;
  last_doorbell := 0;
end;

-- PROPERTIES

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

invariant "no write enters the tracker after the drain"
  flush_phase = Sweeping | flush_phase = Answering | flush_phase = Clearing | flush_phase = Done
  -> (forall e: Entry do !tracker[e].valid endforall)
     & !Carries(west_to_merge, Write) & !Carries(east_to_merge, Write);

invariant "no write lost or duplicated"
  Quiet() -> commits = next_order & forall line: Line do memory[line] = reference[line] endforall;
