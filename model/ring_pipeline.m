-- Scheduler and ring read pipeline

const
  NUM_EAXC: 2;
  RING_WORDS: 4;
  RING_SECTIONS: 2;
  SECTION_WORDS: 3;
  READ_CREDITS: 2;
  STREAM_SECTIONS: 3;
  STREAM_TOGGLES: 1;

type
  Eaxc: 0..NUM_EAXC-1;
  Choice: 0..NUM_EAXC;
  Addr: 0..RING_WORDS-1;
  Fill: 0..RING_WORDS;
  SectionCount: 0..RING_SECTIONS;
  Slot: 0..RING_SECTIONS-1;
  Index: 0..SECTION_WORDS-1;
  Length: 0..SECTION_WORDS;
  Seq: 0..1;
  Open: 0..1;
  Credit: 0..READ_CREDITS;
  Action: enum { IDLE, WORD, LAST_WORD };

  Tag: record
    seq: Seq;
    index: Index;
  end;

  WriteKind: enum { WRITE_WORD, WRITE_ABORT };

  -- column write register
  WriteSlot: record
    valid: boolean;
    kind: WriteKind;
    eaxc: Eaxc;
    first: boolean;
    last: boolean;
    tag: Tag;
    open: Open;
  end;

  -- notice register on each side of the boundary
  NoticeSlot: record
    valid: boolean;
    kind: WriteKind;
    eaxc: Eaxc;
    first: boolean;
    last: boolean;
    seq: Seq;
    open: Open;
  end;

  ReadKind: enum { READ_WORD, ABORT_END };

  -- issue, arbiter and SRAM output stages
  ReadSlot: record
    valid: boolean;
    kind: ReadKind;
    eaxc: Eaxc;
    addr: Addr;
    expect: Tag;
    data: Tag;
    last: boolean;
  end;

  FreeSlot: record
    valid: boolean;
    eaxc: Eaxc;
    first: boolean;
  end;

  Descriptor: record
    seq: Seq;
    open: Open;
    noticed: Length;
    complete: boolean;
    aborted: boolean;
  end;

  Section: record
    eaxc: Eaxc;
    seq: Seq;
    noticed: Length;
    issued: Length;
    complete: boolean;
    aborted: boolean;
  end;

  Entry: record
    kind: ReadKind;
    tag: Tag;
    last: boolean;
  end;

  IngestState: enum { NONE, WRITING, DISCARDING };

var
  -- stream source and time
  streamOpen: boolean;
  streamEaxc: Eaxc;
  streamIndex: Index;
  sectionsLeft: 0..STREAM_SECTIONS;
  togglesLeft: 0..STREAM_TOGGLES;
  time: Open;
  finishing: boolean;
  spare: boolean;

  -- top column
  topEnable: array [Eaxc] of boolean;
  enableOut: array [Eaxc] of boolean;
  ingest: array [Eaxc] of IngestState;
  ingestSeq: array [Eaxc] of Seq;
  writePtr: array [Eaxc] of Addr;
  wordsUsed: array [Eaxc] of Fill;
  sectionsUsed: array [Eaxc] of SectionCount;
  writeReg: WriteSlot;
  noticeOut: NoticeSlot;
  arbiter: ReadSlot;
  sramOut: ReadSlot;
  freeIn: FreeSlot;
  ram: array [Eaxc] of array [Addr] of Tag;
  held: array [Eaxc] of array [Addr] of boolean;

  -- partition
  portEnable: array [Eaxc] of boolean;
  noticeIn: NoticeSlot;
  descriptors: array [Eaxc] of array [Slot] of Descriptor;
  descriptorCount: array [Eaxc] of SectionCount;
  readPtr: array [Eaxc] of Addr;
  before: array [Eaxc] of array [Eaxc] of boolean;
  rowValid: array [Eaxc] of boolean;
  locked: boolean;
  current: Section;
  issue: ReadSlot;
  credits: Credit;
  buffer: array [0..READ_CREDITS-1] of Entry;
  bufferCount: Credit;
  freeOut: FreeSlot;

  -- frame being built
  framing: boolean;
  frameTag: Tag;

-- Helpers

function Precedes(a: Eaxc; b: Eaxc): boolean;
begin
  return descriptors[a][0].open < descriptors[b][0].open
         | (descriptors[a][0].open = descriptors[b][0].open & a < b);
end;

function Eligible(e: Eaxc): boolean;
begin
  return descriptorCount[e] > 0 & rowValid[e] & portEnable[e]
         & time >= descriptors[e][0].open & credits > 0;
end;

function Drained(): boolean;
begin
  return (forall c: Eaxc do
            !topEnable[c] | !portEnable[c] | (wordsUsed[c] = 0 & descriptorCount[c] = 0)
          end)
         & !locked & !writeReg.valid & !noticeIn.valid & !noticeOut.valid
         & !issue.valid & !arbiter.valid & !sramOut.valid & bufferCount = 0;
end;

procedure ClearRead(var slot: ReadSlot);
begin
  undefine slot;
  slot.valid := false;
end;

procedure ClearNotice(var slot: NoticeSlot);
begin
  undefine slot;
  slot.valid := false;
end;

procedure ClearFree(var slot: FreeSlot);
begin
  undefine slot;
  slot.valid := false;
end;

procedure ClearWrite(var slot: WriteSlot);
begin
  undefine slot;
  slot.valid := false;
end;

-- One core clock edge. The parameters are what the environment does in the
-- cycle before it: the ingest beat, the compressor taking a word, time
-- reaching the later window, and a configuration write of an enable.
ruleset action: Action; e: Eaxc; open: Open; take: boolean; tick: boolean; toggle: Choice do
  rule "clock edge"
    (action = IDLE | toggle = NUM_EAXC)
    & (action = IDLE | streamOpen | sectionsLeft > 0)
    & (action != WORD | !streamOpen | streamIndex < SECTION_WORDS-1)
    & (toggle = NUM_EAXC | togglesLeft > 0)
    & (!tick | time = 0)
    & (!take | bufferCount > 0)
    & ((action != IDLE & !streamOpen) | (e = 0 & open = 0))
    & (!finishing | (action = (streamOpen ? LAST_WORD : IDLE) & take = (bufferCount > 0)
                     & tick = (time = 0) & toggle = NUM_EAXC))
  ==>
  var
    next_writeReg: WriteSlot;
    next_noticeOut: NoticeSlot;
    next_arbiter: ReadSlot;
    next_sramOut: ReadSlot;
    next_freeIn: FreeSlot;
    next_noticeIn: NoticeSlot;
    next_issue: ReadSlot;
    next_freeOut: FreeSlot;
    next_descriptors: array [Eaxc] of array [Slot] of Descriptor;
    next_descriptorCount: array [Eaxc] of SectionCount;
    next_before: array [Eaxc] of array [Eaxc] of boolean;
    next_rowValid: array [Eaxc] of boolean;
    headChanges: array [Eaxc] of boolean;
    start: Choice;
    granted: boolean;
    writing: boolean;
    drained: boolean;
    beatEaxc: Eaxc;
    first: boolean;
    discard: boolean;
    taken: boolean;
    s: SectionCount;
    w: Entry;
    a: Addr;
  begin
    -- An emptied pipeline flips a spare bit, so that only a stuck one
    -- repeats its state.
    if Drained() then
      spare := !spare;
    end;

    -- select and advance
    next_descriptors := descriptors;
    next_descriptorCount := descriptorCount;
    ClearRead(next_issue);
    start := NUM_EAXC;
    granted := false;
    if locked then
      if credits > 0 & current.issued < current.noticed then
        next_issue.valid := true;
        next_issue.kind := READ_WORD;
        next_issue.eaxc := current.eaxc;
        next_issue.addr := readPtr[current.eaxc];
        next_issue.expect.seq := current.seq;
        next_issue.expect.index := current.issued;
        next_issue.last := current.complete & !current.aborted
                           & current.issued + 1 = current.noticed;
        readPtr[current.eaxc] := (readPtr[current.eaxc] + 1) % RING_WORDS;
        current.issued := current.issued + 1;
        granted := true;
      elsif credits > 0 & current.complete & current.issued = current.noticed then
        assert current.aborted "complete section with words left unread";
        next_issue.valid := true;
        next_issue.kind := ABORT_END;
        next_issue.eaxc := current.eaxc;
        next_issue.last := true;
        granted := true;
      end;
    else
      for c: Eaxc do
        if start = NUM_EAXC & Eligible(c) then
          -- the grant is one level over the eligible bits and the matrix
          if forall f: Eaxc do f = c | !Eligible(f) | before[c][f] end then
            start := c;
          end;
        end;
      end;
      if start != NUM_EAXC then
        for f: Eaxc do
          if f != start & Eligible(f) then
            assert Precedes(start, f) "section started ahead of an earlier window";
          end;
        end;
        locked := true;
        current.eaxc := start;
        current.seq := descriptors[start][0].seq;
        current.noticed := descriptors[start][0].noticed;
        current.issued := 1;
        current.complete := descriptors[start][0].complete;
        current.aborted := descriptors[start][0].aborted;
        for i := 0 to RING_SECTIONS-1 do
          if i + 1 < RING_SECTIONS then
            next_descriptors[start][i] := descriptors[start][i+1];
          end;
        end;
        undefine next_descriptors[start][RING_SECTIONS-1];
        next_descriptorCount[start] := descriptorCount[start] - 1;
        next_issue.valid := true;
        next_issue.kind := READ_WORD;
        next_issue.eaxc := start;
        next_issue.addr := readPtr[start];
        next_issue.expect.seq := current.seq;
        next_issue.expect.index := 0;
        next_issue.last := current.complete & !current.aborted & current.noticed = 1;
        readPtr[start] := (readPtr[start] + 1) % RING_WORDS;
        granted := true;
      end;
    end;
    if granted then
      credits := credits - 1;
      if next_issue.last | next_issue.kind = ABORT_END then
        locked := false;
        undefine current;
      end;
    end;

    -- take the oldest buffered word
    if take then
      w := buffer[0];
      if w.kind = ABORT_END then
        assert framing "abort token outside a frame";
        framing := false;
        undefine frameTag;
      else
        if w.tag.index = 0 then
          assert !framing "two sections mixed in one frame";
          framing := true;
        else
          assert framing "word outside a frame";
          assert w.tag.seq = frameTag.seq & w.tag.index = frameTag.index + 1
            "frame words out of order";
        end;
        frameTag := w.tag;
        if w.last then
          framing := false;
          undefine frameTag;
        end;
      end;
      for i := 0 to READ_CREDITS-1 do
        if i + 1 < READ_CREDITS then
          buffer[i] := buffer[i+1];
        end;
      end;
      undefine buffer[READ_CREDITS-1];
      bufferCount := bufferCount - 1;
      credits := credits + 1;
    end;

    -- capture the SRAM output
    ClearFree(next_freeOut);
    if sramOut.valid then
      if sramOut.kind = READ_WORD then
        assert sramOut.data.seq = sramOut.expect.seq & sramOut.data.index = sramOut.expect.index
          "ring word holds other data than expected";
        next_freeOut.valid := true;
        next_freeOut.eaxc := sramOut.eaxc;
        next_freeOut.first := sramOut.expect.index = 0;
        buffer[bufferCount].tag := sramOut.expect;
      end;
      buffer[bufferCount].kind := sramOut.kind;
      buffer[bufferCount].last := sramOut.last;
      bufferCount := bufferCount + 1;
    end;

    -- take the notice from the input register
    for c: Eaxc do
      headChanges[c] := start = c;
    end;
    if noticeIn.valid then
      beatEaxc := noticeIn.eaxc;
      s := next_descriptorCount[beatEaxc];
      if noticeIn.kind = WRITE_WORD & noticeIn.first then
        if s = RING_SECTIONS then
          error "section descriptors overflow";
        end;
        next_descriptors[beatEaxc][s].seq := noticeIn.seq;
        next_descriptors[beatEaxc][s].open := noticeIn.open;
        next_descriptors[beatEaxc][s].noticed := 1;
        next_descriptors[beatEaxc][s].complete := noticeIn.last;
        next_descriptors[beatEaxc][s].aborted := false;
        next_descriptorCount[beatEaxc] := s + 1;
        if s = 0 then
          headChanges[beatEaxc] := true;
        end;
      elsif locked & current.eaxc = beatEaxc & !current.complete & s = 0 then
        assert noticeIn.kind = WRITE_ABORT | noticeIn.seq = current.seq "word notice for another section";
        if noticeIn.kind = WRITE_WORD then
          current.noticed := current.noticed + 1;
          current.complete := noticeIn.last;
        else
          current.complete := true;
          current.aborted := true;
        end;
      elsif s > 0 & !next_descriptors[beatEaxc][s-1].complete then
        if noticeIn.kind = WRITE_WORD then
          assert noticeIn.seq = next_descriptors[beatEaxc][s-1].seq "word notice for another section";
          next_descriptors[beatEaxc][s-1].noticed := next_descriptors[beatEaxc][s-1].noticed + 1;
          next_descriptors[beatEaxc][s-1].complete := noticeIn.last;
        else
          next_descriptors[beatEaxc][s-1].complete := true;
          next_descriptors[beatEaxc][s-1].aborted := true;
        end;
      else
        error "notice without an open section";
      end;
    end;

    -- rebuild the matrix row of a changed head
    next_before := before;
    for c: Eaxc do
      if headChanges[c] then
        next_rowValid[c] := false;
      elsif descriptorCount[c] > 0 & !rowValid[c] then
        for f: Eaxc do
          if f != c & descriptorCount[f] > 0 then
            next_before[c][f] := Precedes(c, f);
            next_before[f][c] := Precedes(f, c);
          end;
        end;
        next_rowValid[c] := true;
      else
        next_rowValid[c] := rowValid[c] & descriptorCount[c] > 0;
      end;
    end;

    -- free notices, arbiter and SRAM pair
    if freeIn.valid then
      assert wordsUsed[freeIn.eaxc] > 0 "free notice for an empty ring";
      wordsUsed[freeIn.eaxc] := wordsUsed[freeIn.eaxc] - 1;
      if freeIn.first then
        sectionsUsed[freeIn.eaxc] := sectionsUsed[freeIn.eaxc] - 1;
      end;
    end;
    next_freeIn := freeOut;
    next_arbiter := issue;
    ClearRead(next_sramOut);
    if arbiter.valid then
      next_sramOut := arbiter;
      if arbiter.kind = READ_WORD then
        assert held[arbiter.eaxc][arbiter.addr] "partition reads a word it does not own";
        next_sramOut.data := ram[arbiter.eaxc][arbiter.addr];
        held[arbiter.eaxc][arbiter.addr] := false;
        undefine ram[arbiter.eaxc][arbiter.addr];
      end;
    end;

    -- reads go first, so a write waits in the write register
    ClearNotice(next_noticeOut);
    drained := !writeReg.valid;
    if writeReg.valid then
      writing := writeReg.kind = WRITE_WORD;
      if !writing | !(arbiter.valid & arbiter.kind = READ_WORD) then
        if writing then
          a := writePtr[writeReg.eaxc];
          assert !held[writeReg.eaxc][a] "top overwrites a word the partition has not read";
          ram[writeReg.eaxc][a] := writeReg.tag;
          held[writeReg.eaxc][a] := true;
          writePtr[writeReg.eaxc] := (a + 1) % RING_WORDS;
        end;
        next_noticeOut.valid := true;
        next_noticeOut.kind := writeReg.kind;
        next_noticeOut.eaxc := writeReg.eaxc;
        if writing then
          next_noticeOut.first := writeReg.first;
          next_noticeOut.last := writeReg.last;
          next_noticeOut.seq := writeReg.tag.seq;
        else
          next_noticeOut.first := false;
        end;
        if writing & writeReg.first then
          next_noticeOut.open := writeReg.open;
        end;
        drained := true;
      end;
    end;
    if drained then
      ClearWrite(next_writeReg);
    else
      next_writeReg := writeReg;
    end;

    -- enable write, which ends an open section when it disables
    if toggle != NUM_EAXC & drained then
      topEnable[toggle] := !topEnable[toggle];
      togglesLeft := togglesLeft - 1;
      if !topEnable[toggle] & ingest[toggle] = WRITING then
        next_writeReg.valid := true;
        next_writeReg.kind := WRITE_ABORT;
        next_writeReg.eaxc := toggle;
        ingest[toggle] := DISCARDING;
      end;
    end;

    -- ingest beat into the write register
    if action != IDLE & drained & toggle = NUM_EAXC then
      if streamOpen then
        beatEaxc := streamEaxc;
        first := false;
      else
        beatEaxc := e;
        first := true;
      end;
      discard := !topEnable[beatEaxc] | (!first & ingest[beatEaxc] != WRITING);
      taken := true;
      if discard then
        if ingest[beatEaxc] = WRITING then
          next_writeReg.valid := true;
          next_writeReg.kind := WRITE_ABORT;
          next_writeReg.eaxc := beatEaxc;
        end;
        ingest[beatEaxc] := DISCARDING;
      elsif wordsUsed[beatEaxc] < RING_WORDS
            & (!first | sectionsUsed[beatEaxc] < RING_SECTIONS) then
        if first then
          ingest[beatEaxc] := WRITING;
          ingestSeq[beatEaxc] := 1 - ingestSeq[beatEaxc];
          sectionsUsed[beatEaxc] := sectionsUsed[beatEaxc] + 1;
        end;
        wordsUsed[beatEaxc] := wordsUsed[beatEaxc] + 1;
        next_writeReg.valid := true;
        next_writeReg.kind := WRITE_WORD;
        next_writeReg.eaxc := beatEaxc;
        next_writeReg.first := first;
        next_writeReg.last := action = LAST_WORD;
        next_writeReg.tag.seq := ingestSeq[beatEaxc];
        if first then
          next_writeReg.tag.index := 0;
          next_writeReg.open := open;
        else
          next_writeReg.tag.index := streamIndex;
        end;
      else
        -- a full ring or a fifth section holds the stream
        taken := false;
      end;

      -- advance the stream past a taken beat
      if taken then
        if first then
          sectionsLeft := sectionsLeft - 1;
        end;
        if action = LAST_WORD then
          ingest[beatEaxc] := NONE;
          streamOpen := false;
          undefine streamEaxc;
          undefine streamIndex;
        elsif first then
          streamOpen := true;
          streamEaxc := beatEaxc;
          streamIndex := 1;
        else
          streamIndex := streamIndex + 1;
        end;
      end;
    end;

    -- time and enable wires
    if tick then
      time := 1;
    end;
    portEnable := enableOut;
    enableOut := topEnable;

    -- load the registers
    writeReg := next_writeReg;
    noticeOut := next_noticeOut;
    noticeIn := noticeOut;
    arbiter := next_arbiter;
    sramOut := next_sramOut;
    freeIn := next_freeIn;
    freeOut := next_freeOut;
    issue := next_issue;
    descriptors := next_descriptors;
    descriptorCount := next_descriptorCount;
    before := next_before;
    rowValid := next_rowValid;
  end;
end;

-- From any state the stream may stop, after which the compressor takes
-- every word and time passes. A pipeline that then stops short of empty
-- repeats its state, which the checker reports as a deadlock.
rule "stream stops"
  !finishing
==>
begin
  finishing := true;
  sectionsLeft := 0;
  togglesLeft := 0;
end;

startstate
begin
  streamOpen := false;
  undefine streamEaxc;
  undefine streamIndex;
  sectionsLeft := STREAM_SECTIONS;
  togglesLeft := STREAM_TOGGLES;
  time := 0;
  finishing := false;
  spare := false;
  for c: Eaxc do
    topEnable[c] := true;
    enableOut[c] := true;
    portEnable[c] := true;
    ingest[c] := NONE;
    ingestSeq[c] := 0;
    writePtr[c] := 0;
    readPtr[c] := 0;
    wordsUsed[c] := 0;
    sectionsUsed[c] := 0;
    descriptorCount[c] := 0;
    rowValid[c] := false;
    for a: Addr do
      held[c][a] := false;
      undefine ram[c][a];
    end;
    for f: Eaxc do
      before[c][f] := c < f;
    end;
  end;
  undefine descriptors;
  ClearWrite(writeReg);
  ClearNotice(noticeOut);
  ClearNotice(noticeIn);
  ClearRead(arbiter);
  ClearRead(sramOut);
  ClearRead(issue);
  ClearFree(freeIn);
  ClearFree(freeOut);
  locked := false;
  undefine current;
  credits := READ_CREDITS;
  undefine buffer;
  bufferCount := 0;
  framing := false;
  undefine frameTag;
end;

-- Properties

invariant "credits count every read in flight"
  credits + bufferCount
  + (issue.valid ? 1 : 0) + (arbiter.valid ? 1 : 0) + (sramOut.valid ? 1 : 0)
  = READ_CREDITS;

-- Collisions the checker must reach

cover "a write waits behind a read"
  writeReg.valid & writeReg.kind = WRITE_WORD & arbiter.valid & arbiter.kind = READ_WORD;

cover "two heads eligible in one cycle"
  !locked & Eligible(0) & Eligible(1);

cover "a full ring holds the stream"
  streamOpen & wordsUsed[streamEaxc] = RING_WORDS;

cover "a ring holds its section limit while one is read"
  locked & descriptorCount[current.eaxc] = RING_SECTIONS;

cover "an abort token in flight"
  issue.valid & issue.kind = ABORT_END;
