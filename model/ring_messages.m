-- Ring protocol messages

const
  NUM_EAXC: 2;
  RING_WORDS: 4;
  RING_SECTIONS: 2;
  SECTION_WORDS: 3;
  CREDITS: 2;
  QUEUE_DEPTH: 2;
  FREE_DEPTH: 2;
  SEQ_COUNT: 2;
  STREAM_SECTIONS: 3;
  STREAM_PACKETS: 2;

type
  Eaxc: scalarset(NUM_EAXC);
  Addr: 0..RING_WORDS-1;
  Fill: 0..RING_WORDS;
  SectionCount: 0..RING_SECTIONS;
  Slot: 0..RING_SECTIONS-1;
  Index: 0..SECTION_WORDS-1;
  Length: 0..SECTION_WORDS;
  Seq: 0..SEQ_COUNT-1;
  Version: 0..1;
  QueueCount: 0..QUEUE_DEPTH;
  FreeCount: 0..FREE_DEPTH;
  CreditCount: 0..CREDITS;
  SectionBudget: 0..STREAM_SECTIONS;
  PacketBudget: 0..STREAM_PACKETS;

  Tag: record
    seq: Seq;
    index: Index;
  end;

  NoticeKind: enum { WORD, ABORT, RING_RESET, TABLE_WRITE, ETH_WRITE };

  Notice: record
    kind: NoticeKind;
    eaxc: Eaxc;
    first: boolean;
    last: boolean;
    tag: Tag;
    version: Version;
  end;

  FreeKind: enum { FREE_WORD, RESET_ACK };

  FreeNotice: record
    kind: FreeKind;
    eaxc: Eaxc;
    first: boolean;
  end;

  IngestState: enum { NONE, WRITING, DISCARDING };
  ConfigState: enum { CONFIG_IDLE, WAIT_RESET, WAIT_PORT };

  Descriptor: record
    seq: Seq;
    noticed: Length;
    complete: boolean;
    aborted: boolean;
    version: Version;
  end;

  Section: record
    eaxc: Eaxc;
    seq: Seq;
    noticed: Length;
    issued: Length;
    complete: boolean;
    aborted: boolean;
    version: Version;
  end;

  ReadKind: enum { READ_WORD, ABORT_END };

  Read: record
    kind: ReadKind;
    eaxc: Eaxc;
    addr: Addr;
    expect: Tag;
    last: boolean;
  end;

  Entry: record
    kind: ReadKind;
    tag: Tag;
    last: boolean;
    version: Version;
  end;

var
  -- source of the ingest stream
  sectionsLeft: SectionBudget;
  packetsLeft: PacketBudget;
  streamOpen: boolean;
  streamEaxc: Eaxc;
  streamIndex: Index;

  -- top entries, ring bookkeeping and configuration
  topEnable: array [Eaxc] of boolean;
  writePtr: array [Eaxc] of Addr;
  wordsUsed: array [Eaxc] of Fill;
  sectionsUsed: array [Eaxc] of SectionCount;
  ingest: array [Eaxc] of IngestState;
  ingestSeq: array [Eaxc] of Seq;
  topVersion: Version;
  config: ConfigState;
  configEaxc: Eaxc;

  -- ring words, with the owner of each
  ram: array [Eaxc] of array [Addr] of Tag;
  held: array [Eaxc] of array [Addr] of boolean;

  -- channels between the levels
  queue: array [0..QUEUE_DEPTH-1] of Notice;
  queueCount: QueueCount;
  frees: array [0..FREE_DEPTH-1] of FreeNotice;
  freeCount: FreeCount;
  portEnable: array [Eaxc] of boolean;
  portResponse: boolean;

  -- partition descriptors, scheduler and read path
  descriptors: array [Eaxc] of array [Slot] of Descriptor;
  descriptorCount: array [Eaxc] of SectionCount;
  readPtr: array [Eaxc] of Addr;
  resetPending: array [Eaxc] of boolean;
  portVersion: Version;
  portEth: Version;
  ethPending: boolean;
  locked: boolean;
  current: Section;
  reads: array [0..CREDITS-1] of Read;
  readCount: CreditCount;
  buffer: array [0..CREDITS-1] of Entry;
  bufferCount: CreditCount;

  -- frame being built downstream
  framing: boolean;
  frameTag: Tag;
  frameEth: Version;

-- Channel helpers

procedure Send(kind: NoticeKind; e: Eaxc; first: boolean; last: boolean; seq: Seq; index: Index; version: Version);
begin
  assert queueCount < QUEUE_DEPTH "notice queue overflow";
  queue[queueCount].kind := kind;
  queue[queueCount].eaxc := e;
  queue[queueCount].first := first;
  queue[queueCount].last := last;
  if kind = WORD then
    queue[queueCount].tag.seq := seq;
    queue[queueCount].tag.index := index;
  end;
  if kind = WORD & first then
    queue[queueCount].version := version;
  end;
  queueCount := queueCount + 1;
end;

procedure SendConfig(kind: NoticeKind; version: Version);
begin
  assert queueCount < QUEUE_DEPTH "notice queue overflow";
  queue[queueCount].kind := kind;
  queue[queueCount].first := false;
  queue[queueCount].last := false;
  queue[queueCount].version := version;
  queueCount := queueCount + 1;
end;

procedure PopNotice();
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i + 1 < QUEUE_DEPTH then
      queue[i] := queue[i+1];
    end;
  end;
  undefine queue[QUEUE_DEPTH-1];
  queueCount := queueCount - 1;
end;

procedure SendFree(kind: FreeKind; e: Eaxc; first: boolean);
begin
  assert freeCount < FREE_DEPTH "free channel overflow";
  frees[freeCount].kind := kind;
  frees[freeCount].eaxc := e;
  frees[freeCount].first := first;
  freeCount := freeCount + 1;
end;

procedure PopFree();
begin
  for i := 0 to FREE_DEPTH-1 do
    if i + 1 < FREE_DEPTH then
      frees[i] := frees[i+1];
    end;
  end;
  undefine frees[FREE_DEPTH-1];
  freeCount := freeCount - 1;
end;

-- Abort the section open on a ring
procedure MarkAbort(e: Eaxc);
begin
  Send(ABORT, e, false, false, 0, 0, 0);
  ingest[e] := DISCARDING;
end;

-- Ingest stream

ruleset e: Eaxc do
  rule "stream starts a section"
    !streamOpen & config = CONFIG_IDLE & sectionsLeft > 0
  ==>
  begin
    sectionsLeft := sectionsLeft - 1;
    streamOpen := true;
    streamEaxc := e;
    streamIndex := 0;
  end;
end;

-- Write, discard or abort one beat
function Discards(e: Eaxc; first: boolean): boolean;
begin
  return !topEnable[e] | (!first & ingest[e] != WRITING);
end;

function HasRoom(e: Eaxc; first: boolean): boolean;
begin
  return wordsUsed[e] < RING_WORDS & (!first | sectionsUsed[e] < RING_SECTIONS);
end;

ruleset last: boolean do
  rule "beat"
    streamOpen & config = CONFIG_IDLE & queueCount < QUEUE_DEPTH
    & (last | streamIndex < SECTION_WORDS-1)
    & (Discards(streamEaxc, streamIndex = 0) | HasRoom(streamEaxc, streamIndex = 0))
  ==>
  var
    e: Eaxc;
    first: boolean;
    a: Addr;
  begin
    e := streamEaxc;
    first := streamIndex = 0;
    if Discards(e, first) then
      if ingest[e] = WRITING then
        MarkAbort(e);
      end;
      if first then
        ingest[e] := DISCARDING;
      end;
    else
      if first then
        ingest[e] := WRITING;
        ingestSeq[e] := (ingestSeq[e] + 1) % SEQ_COUNT;
        sectionsUsed[e] := sectionsUsed[e] + 1;
      end;
      a := writePtr[e];
      assert !held[e][a] "top overwrites a word the partition has not read";
      ram[e][a].seq := ingestSeq[e];
      ram[e][a].index := streamIndex;
      held[e][a] := true;
      writePtr[e] := (a + 1) % RING_WORDS;
      wordsUsed[e] := wordsUsed[e] + 1;
      Send(WORD, e, first, last, ingestSeq[e], streamIndex, topVersion);
    end;
    if last then
      ingest[e] := NONE;
      streamOpen := false;
      undefine streamEaxc;
      undefine streamIndex;
    else
      streamIndex := streamIndex + 1;
    end;
  end;
end;

-- Configuration packets, in the stream between beats

ruleset e: Eaxc; enable: boolean do
  rule "write EAXC_ENTRY"
    config = CONFIG_IDLE & topEnable[e] != enable & queueCount < QUEUE_DEPTH
    & packetsLeft > 0
  ==>
  begin
    packetsLeft := packetsLeft - 1;
    topEnable[e] := enable;
    -- Disabling an entry ends its open section at once, so that neither the
    -- scheduler's lock nor a later ring reset waits for beats behind this packet.
    if !enable & ingest[e] = WRITING then
      MarkAbort(e);
    end;
  end;
end;

ruleset e: Eaxc do
  rule "write RING_RESET"
    config = CONFIG_IDLE & queueCount < QUEUE_DEPTH & packetsLeft > 0
  ==>
  begin
    packetsLeft := packetsLeft - 1;
    -- an enabled entry is refused at once
    if !topEnable[e] then
      Send(RING_RESET, e, false, false, 0, 0, 0);
      config := WAIT_RESET;
      configEaxc := e;
    end;
  end;
end;

rule "write a window or width table"
  config = CONFIG_IDLE & queueCount < QUEUE_DEPTH & packetsLeft > 0
==>
begin
  packetsLeft := packetsLeft - 1;
  topVersion := 1 - topVersion;
  SendConfig(TABLE_WRITE, topVersion);
  config := WAIT_PORT;
end;

rule "write an Ethernet register"
  config = CONFIG_IDLE & queueCount < QUEUE_DEPTH & packetsLeft > 0
==>
var
  quiet: boolean;
begin
  packetsLeft := packetsLeft - 1;
  quiet := true;
  for e: Eaxc do
    if topEnable[e] | wordsUsed[e] != 0 then
      quiet := false;
    end;
  end;
  -- refused unless every entry is disabled and every ring empty
  if quiet then
    SendConfig(ETH_WRITE, 0);
    config := WAIT_PORT;
  end;
end;

-- Enable wires reach the partition after their own latency

ruleset e: Eaxc do
  rule "enable reaches the partition"
    portEnable[e] != topEnable[e]
  ==>
  begin
    portEnable[e] := topEnable[e];
  end;
end;

-- Top takes free notices and responses

rule "top takes a free notice"
  freeCount > 0
==>
var
  e: Eaxc;
begin
  e := frees[0].eaxc;
  if frees[0].kind = FREE_WORD then
    assert wordsUsed[e] > 0 "free notice for an empty ring";
    wordsUsed[e] := wordsUsed[e] - 1;
    if frees[0].first then
      assert sectionsUsed[e] > 0 "free notice for a ring without sections";
      sectionsUsed[e] := sectionsUsed[e] - 1;
    end;
  else
    if config != WAIT_RESET | configEaxc != e then
      error "ring reset acknowledged without a request";
    end;
    for a: Addr do
      assert !held[e][a] "ring reset leaves a word held";
    end;
    writePtr[e] := 0;
    wordsUsed[e] := 0;
    sectionsUsed[e] := 0;
    ingest[e] := NONE;
    config := CONFIG_IDLE;
    undefine configEaxc;
  end;
  PopFree();
end;

rule "top takes a partition response"
  portResponse
==>
begin
  if config != WAIT_PORT then
    error "partition response without a request";
  end;
  portResponse := false;
  config := CONFIG_IDLE;
end;

-- Partition takes notices in order

rule "partition takes a notice"
  queueCount > 0 & !ethPending
==>
var
  n: Notice;
  e: Eaxc;
  s: SectionCount;
begin
  n := queue[0];
  if n.kind = WORD | n.kind = ABORT | n.kind = RING_RESET then
    e := n.eaxc;
    s := descriptorCount[e];
  end;
  switch n.kind
  case WORD:
    if n.first then
      if s = RING_SECTIONS then
        error "section descriptors overflow";
      end;
      assert n.version = portVersion "section takes a table it was not written under";
      descriptors[e][s].seq := n.tag.seq;
      descriptors[e][s].noticed := 1;
      descriptors[e][s].complete := n.last;
      descriptors[e][s].aborted := false;
      descriptors[e][s].version := portVersion;
      descriptorCount[e] := s + 1;
    elsif locked & current.eaxc = e & !current.complete & s = 0 then
      assert n.tag.seq = current.seq "word notice for another section";
      current.noticed := current.noticed + 1;
      current.complete := n.last;
    elsif s > 0 & !descriptors[e][s-1].complete then
      assert n.tag.seq = descriptors[e][s-1].seq "word notice for another section";
      descriptors[e][s-1].noticed := descriptors[e][s-1].noticed + 1;
      descriptors[e][s-1].complete := n.last;
    else
      error "word notice without an open section";
    end;
  case ABORT:
    if locked & current.eaxc = e & !current.complete & s = 0 then
      current.complete := true;
      current.aborted := true;
    elsif s > 0 & !descriptors[e][s-1].complete then
      descriptors[e][s-1].complete := true;
      descriptors[e][s-1].aborted := true;
    else
      error "abort mark without an open section";
    end;
  case RING_RESET:
    if resetPending[e] then
      error "second ring reset before the first is applied";
    end;
    resetPending[e] := true;
  case TABLE_WRITE:
    portVersion := n.version;
    assert !portResponse "response channel overflow";
    portResponse := true;
  case ETH_WRITE:
    ethPending := true;
  end;
  PopNotice();
end;

-- Apply an Ethernet write only once no frame can still take its header
-- from the registers, because the ring empties before the last words have
-- been built into a frame.
rule "partition applies an Ethernet write"
  ethPending & !locked & readCount = 0 & bufferCount = 0 & !framing
==>
begin
  portEth := 1 - portEth;
  ethPending := false;
  assert !portResponse "response channel overflow";
  portResponse := true;
end;

-- Ring reset waits for the eAxC's disable, its reads and the lock
ruleset e: Eaxc do
  rule "partition applies a ring reset"
    resetPending[e] & !portEnable[e] & !(locked & current.eaxc = e)
    & freeCount < FREE_DEPTH
  ==>
  var
    outstanding: boolean;
  begin
    outstanding := false;
    for i := 0 to CREDITS-1 do
      if i < readCount then
        if reads[i].eaxc = e & reads[i].kind = READ_WORD then
          outstanding := true;
        end;
      end;
    end;
    if !outstanding then
      for a: Addr do
        held[e][a] := false;
        undefine ram[e][a];
      end;
      undefine descriptors[e];
      descriptorCount[e] := 0;
      readPtr[e] := 0;
      resetPending[e] := false;
      SendFree(RESET_ACK, e, false);
    end;
  end;
end;

-- Scheduler starts a section

ruleset e: Eaxc do
  rule "scheduler starts a section"
    !locked & descriptorCount[e] > 0 & portEnable[e]
  ==>
  begin
    locked := true;
    current.eaxc := e;
    current.seq := descriptors[e][0].seq;
    current.noticed := descriptors[e][0].noticed;
    current.issued := 0;
    current.complete := descriptors[e][0].complete;
    current.aborted := descriptors[e][0].aborted;
    current.version := descriptors[e][0].version;
    for i := 0 to RING_SECTIONS-2 do
      descriptors[e][i] := descriptors[e][i+1];
    end;
    undefine descriptors[e][RING_SECTIONS-1];
    descriptorCount[e] := descriptorCount[e] - 1;
  end;
end;

-- Issue the next word of the locked section, or close it
rule "scheduler issues"
  locked & readCount + bufferCount < CREDITS
==>
var
  e: Eaxc;
begin
  e := current.eaxc;
  if current.issued < current.noticed then
    reads[readCount].kind := READ_WORD;
    reads[readCount].eaxc := e;
    reads[readCount].addr := readPtr[e];
    reads[readCount].expect.seq := current.seq;
    reads[readCount].expect.index := current.issued;
    reads[readCount].last := current.complete & !current.aborted
                             & current.issued + 1 = current.noticed;
    readCount := readCount + 1;
    readPtr[e] := (readPtr[e] + 1) % RING_WORDS;
    current.issued := current.issued + 1;
    if reads[readCount-1].last then
      locked := false;
      undefine current;
    end;
  elsif current.complete then
    -- an aborted section closes with a token that reads no word
    assert current.aborted "complete section with words left unread";
    reads[readCount].kind := ABORT_END;
    reads[readCount].eaxc := e;
    reads[readCount].last := true;
    readCount := readCount + 1;
    locked := false;
    undefine current;
  end;
end;

-- Read data reaches the partition, and the word is freed
rule "read returns"
  readCount > 0 & bufferCount < CREDITS & freeCount < FREE_DEPTH
==>
var
  r: Read;
begin
  r := reads[0];
  if r.kind = READ_WORD then
    assert held[r.eaxc][r.addr] "partition reads a word it does not own";
    assert ram[r.eaxc][r.addr].seq = r.expect.seq & ram[r.eaxc][r.addr].index = r.expect.index
      "ring word holds other data than expected";
    held[r.eaxc][r.addr] := false;
    undefine ram[r.eaxc][r.addr];
    SendFree(FREE_WORD, r.eaxc, r.expect.index = 0);
    buffer[bufferCount].tag := r.expect;
  end;
  buffer[bufferCount].kind := r.kind;
  buffer[bufferCount].last := r.last;
  bufferCount := bufferCount + 1;
  for i := 0 to CREDITS-1 do
    if i + 1 < CREDITS then
      reads[i] := reads[i+1];
    end;
  end;
  undefine reads[CREDITS-1];
  readCount := readCount - 1;
end;

-- Compressor and packer take a word
rule "frame builder takes a word"
  bufferCount > 0
==>
var
  w: Entry;
begin
  w := buffer[0];
  if w.kind = ABORT_END then
    assert framing "abort token outside a frame";
    framing := false;
    undefine frameTag;
    undefine frameEth;
  else
    if w.tag.index = 0 then
      assert !framing "two sections mixed in one frame";
      framing := true;
      frameTag := w.tag;
      frameEth := portEth;
    else
      assert framing "word outside a frame";
      assert w.tag.seq = frameTag.seq & w.tag.index = frameTag.index + 1
        "frame words out of order";
      frameTag := w.tag;
    end;
    assert frameEth = portEth "Ethernet header mixed from two settings";
    if w.last then
      framing := false;
      undefine frameTag;
      undefine frameEth;
    end;
  end;
  for i := 0 to CREDITS-1 do
    if i + 1 < CREDITS then
      buffer[i] := buffer[i+1];
    end;
  end;
  undefine buffer[CREDITS-1];
  bufferCount := bufferCount - 1;
end;

-- Start with every entry enabled, or with one
ruleset every: boolean; kept: Eaxc do
startstate
begin
  sectionsLeft := STREAM_SECTIONS;
  packetsLeft := STREAM_PACKETS;
  streamOpen := false;
  undefine streamEaxc;
  undefine streamIndex;
  for e: Eaxc do
    topEnable[e] := every | e = kept;
    portEnable[e] := topEnable[e];
    writePtr[e] := 0;
    wordsUsed[e] := 0;
    sectionsUsed[e] := 0;
    ingest[e] := NONE;
    ingestSeq[e] := 0;
    for a: Addr do
      undefine ram[e][a];
      held[e][a] := false;
    end;
    undefine descriptors[e];
    descriptorCount[e] := 0;
    readPtr[e] := 0;
    resetPending[e] := false;
  end;
  topVersion := 0;
  config := CONFIG_IDLE;
  undefine configEaxc;
  undefine queue;
  queueCount := 0;
  undefine frees;
  freeCount := 0;
  portResponse := false;
  portVersion := 0;
  portEth := 0;
  ethPending := false;
  locked := false;
  undefine current;
  undefine reads;
  readCount := 0;
  undefine buffer;
  bufferCount := 0;
  framing := false;
  undefine frameTag;
  undefine frameEth;
end;
end;


-- Properties

-- Every word the top counts is held by the partition or has its free
-- notice on the way, except while a ring reset is being acknowledged.
function HeldWords(e: Eaxc): Fill;
var
  count: Fill;
begin
  count := 0;
  for a: Addr do
    if held[e][a] then
      count := count + 1;
    end;
  end;
  return count;
end;

function FreesOnTheWay(e: Eaxc; kind: FreeKind): FreeCount;
var
  count: FreeCount;
begin
  count := 0;
  for i := 0 to FREE_DEPTH-1 do
    if i < freeCount then
      if frees[i].eaxc = e & frees[i].kind = kind then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

invariant "top count matches the words held"
  forall e: Eaxc do
    FreesOnTheWay(e, RESET_ACK) > 0
    | wordsUsed[e] = HeldWords(e) + FreesOnTheWay(e, FREE_WORD)
  end;

-- From every state the stream can finish and the configuration can complete.
liveness "stream and configuration drain"
  !streamOpen & config = CONFIG_IDLE & queueCount = 0;

-- From every state the rings of enabled entries can empty and the
-- scheduler can unlock.
liveness "rings drain"
  forall e: Eaxc do
    !topEnable[e] | !portEnable[e] | (wordsUsed[e] = 0 & descriptorCount[e] = 0)
  end
  & !locked & readCount = 0 & bufferCount = 0 & queueCount = 0;

-- Collisions the checker must reach

cover "a ring reset waits for the lock"
  exists e: Eaxc do resetPending[e] & locked & current.eaxc = e end;

cover "a ring reset waits for a read"
  exists e: Eaxc do
    resetPending[e] & readCount > 0 & reads[0].eaxc = e & reads[0].kind = READ_WORD
  end;

cover "an Ethernet write waits for the frame builder"
  ethPending & (framing | bufferCount > 0);

cover "a full ring holds the stream"
  streamOpen & wordsUsed[streamEaxc] = RING_WORDS;
