-- Buffer handshake of one source

const
  WORDS: 2;
  MAX_LINES: 2;
  TAGS: 4;

type
  BufferId: 0..1;
  BufferState: enum { FREE, WRITING, COMPLETE, SHOWN };
  FrameTag: 0..TAGS - 1;
  WordIndex: 0..WORDS - 1;
  WordCount: 0..WORDS;
  LineCount: 0..MAX_LINES;

  -- One writer beat and one reader step can meet in each core cycle.
  WriterEvent: enum { WRITER_IDLE, FRAME_START, FRAME_WORD, FRAME_END_GOOD,
                      FRAME_END_BAD, FRAME_FAIL_FIRST };
  ReaderEvent: enum { READER_IDLE, OUTPUT_FRAME, LINE_START, LINE_READ,
                      LINE_END, READ_RETURN, READER_FLUSH };

var
  -- manager
  state: array [BufferId] of BufferState;
  front: BufferId;
  frontValid: boolean;
  bar: boolean;
  dropping: boolean;

  -- writer
  writerActive: boolean;
  writerWord: WordCount;
  writerBuffer: BufferId;
  writerTag: FrameTag;

  -- frame store
  store: array [BufferId] of array [WordIndex] of FrameTag;

  -- reader
  readerActive: boolean;
  readerLines: LineCount;
  readerLine: LineCount;
  readerInLine: boolean;
  readerIssued: WordCount;
  readerOutstanding: WordCount;
  outstandingBuffer: BufferId;
  lineValid: boolean;
  lineBuffer: BufferId;
  firstValid: boolean;
  firstBuffer: BufferId;

  -- reference, kept from the writer's own view of each frame
  contentTag: array [BufferId] of FrameTag;
  contentGood: array [BufferId] of boolean;
  contentOlder: array [BufferId] of boolean;
  newestValid: boolean;
  newest: BufferId;

function Back(): BufferId;
begin
  return 1 - front;
end;

function WordsPerLine(): WordCount;
begin
  return WORDS / readerLines;
end;

function ReadsRemain(): boolean;
begin
  if !readerActive then
    return false;
  end;
  if readerLine = readerLines then
    return false;
  end;
  if readerInLine & readerLine = readerLines - 1 then
    return lineValid & readerIssued < WordsPerLine();
  end;
  return true;
end;

function ReaderHolds(b: BufferId): boolean;
begin
  if readerOutstanding > 0 & outstandingBuffer = b then
    return true;
  end;
  if readerActive & ReadsRemain() then
    if readerInLine then
      return lineValid & lineBuffer = b;
    end;
    return readerLine > 0 & firstValid & firstBuffer = b;
  end;
  return false;
end;

function WriterCan(w: WriterEvent): boolean;
begin
  switch w
  case WRITER_IDLE:
    return true;
  case FRAME_START, FRAME_FAIL_FIRST:
    return !writerActive;
  case FRAME_WORD:
    return writerActive & writerWord < WORDS - 1;
  case FRAME_END_GOOD:
    return writerActive & writerWord = WORDS - 1;
  case FRAME_END_BAD:
    return writerActive;
  end;
  return false;
end;

function ReaderCan(r: ReaderEvent): boolean;
begin
  switch r
  case READER_IDLE:
    return true;
  case OUTPUT_FRAME:
    return !readerActive;
  case LINE_START:
    return readerActive & !readerInLine & readerLine < readerLines;
  case LINE_READ:
    return readerActive & readerInLine & lineValid
           & readerIssued < WordsPerLine();
  case LINE_END:
    return readerActive & readerInLine
           & (!lineValid | readerIssued = WordsPerLine());
  case READ_RETURN:
    return readerOutstanding > 0;
  case READER_FLUSH:
    return readerActive;
  end;
  return false;
end;

procedure FreeBuffer(b: BufferId);
begin
  state[b] := FREE;
  undefine store[b];
  undefine contentTag[b];
  contentGood[b] := false;
  contentOlder[b] := false;
end;

procedure WriteWord(b: BufferId; i: WordIndex);
begin
  assert state[b] = WRITING "writer writes a buffer that is not WRITING";
  assert !(frontValid & front = b) "writer writes the front";
  assert !ReaderHolds(b) "writer writes the buffer the reader holds";
  store[b][i] := writerTag;
end;

procedure ReadWord(b: BufferId; i: WordIndex);
begin
  assert frontValid & front = b "reader reads a buffer that is not the front";
  assert state[b] = SHOWN "reader reads a buffer that is not SHOWN";
  assert !(writerActive & !dropping & writerBuffer = b)
         "reader reads the buffer the writer owns";
  assert contentGood[b] "reader reads a frame that did not end good";
  assert !isundefined(store[b][i]) "reader reads a word never written";
  assert store[b][i] = contentTag[b] "reader reads a word of another frame";
end;

procedure Swap();
begin
  assert state[Back()] = COMPLETE "swap of a back that is not COMPLETE";
  assert contentGood[Back()] "a frame that did not end good is shown";
  if frontValid then
    FreeBuffer(front);
  end;
  front := Back();
  state[front] := SHOWN;
  frontValid := true;
end;

procedure Answer(var valid: boolean; var b: BufferId);
begin
  valid := frontValid;
  if valid then
    b := front;
  else
    undefine b;
  end;
end;

procedure Cycle(w: WriterEvent; r: ReaderEvent; lines: LineCount);
var
  release: boolean;
  barred: boolean;
  swapped: boolean;
  taken: boolean;
  valid: boolean;
  b: BufferId;
begin
  release := false;
  swapped := false;
  taken := writerActive & !dropping;

  -- step the reader
  switch r
  case OUTPUT_FRAME:
    if lines > 0 then
      readerActive := true;
      readerLines := lines;
      readerLine := 0;
      readerInLine := false;
    end;
  case LINE_READ:
    ReadWord(lineBuffer, readerLine * WordsPerLine() + readerIssued);
    readerIssued := readerIssued + 1;
    readerOutstanding := readerOutstanding + 1;
    outstandingBuffer := lineBuffer;
  case LINE_END:
    readerInLine := false;
    readerLine := readerLine + 1;
    undefine readerIssued;
    undefine lineValid;
    undefine lineBuffer;
  case READ_RETURN:
    readerOutstanding := readerOutstanding - 1;
    if readerOutstanding = 0 then
      undefine outstandingBuffer;
    end;

  -- drop the line and every read in flight
  case READER_FLUSH:
    readerInLine := false;
    readerLine := readerLines;
    readerOutstanding := 0;
    undefine readerIssued;
    undefine outstandingBuffer;
    undefine lineValid;
    undefine lineBuffer;
  end;

  -- end the reader's output frame
  if readerActive & readerLine = readerLines & !readerInLine
     & readerOutstanding = 0 then
    cover "reader flush releases the bar" r = READER_FLUSH & bar;
    release := true;
    readerActive := false;
    undefine readerLines;
    undefine readerLine;
    undefine readerInLine;
    undefine firstValid;
    undefine firstBuffer;
  end;

  -- bar the swap with the bar of the last cycle unless it is released now
  barred := bar & !release;

  -- take the writer's beat up to the swap
  switch w
  case FRAME_WORD:
    if !dropping then
      WriteWord(writerBuffer, writerWord);
    end;
    writerWord := writerWord + 1;
  case FRAME_END_GOOD:
    if !dropping then
      WriteWord(writerBuffer, writerWord);
      state[writerBuffer] := COMPLETE;
      contentGood[writerBuffer] := true;
      newestValid := true;
      newest := writerBuffer;
    end;
    dropping := false;
    writerActive := false;
    undefine writerWord;
    undefine writerBuffer;
  case FRAME_END_BAD:
    if !dropping then
      FreeBuffer(writerBuffer);
    end;
    dropping := false;
    writerActive := false;
    undefine writerWord;
    undefine writerBuffer;
  end;

  -- swap a COMPLETE back unless barred
  if state[Back()] = COMPLETE & !barred then
    Swap();
    swapped := true;
    cover "swap at bar release" release;
    cover "frame end meets bar release" release & w = FRAME_END_GOOD;
  end;
  cover "frame ends good while barred" w = FRAME_END_GOOD & taken & barred;
  cover "frame end bad meets bar release" w = FRAME_END_BAD & taken & release;

  -- start a frame on the back after the swap
  if w = FRAME_START | w = FRAME_FAIL_FIRST then
    writerTag := (writerTag + 1) % TAGS;
    if state[Back()] = FREE then
      writerBuffer := Back();
      state[writerBuffer] := WRITING;
      contentTag[writerBuffer] := writerTag;
      contentGood[writerBuffer] := false;
      contentOlder[writerBuffer] := false;
      cover "frame start takes the buffer freed by the same cycle's swap" swapped;
      if w = FRAME_START then
        writerActive := true;
        writerWord := 0;
        WriteWord(writerBuffer, 0);
        writerWord := 1;
      else
        FreeBuffer(writerBuffer);
        undefine writerBuffer;
      end;
    else
      assert state[Back()] = COMPLETE "frame start finds the back WRITING or SHOWN";
      assert barred "frame dropped while the swap is not barred";
      cover "source frame dropped" w = FRAME_START;
      if w = FRAME_START then
        writerActive := true;
        writerWord := 1;
        dropping := true;
      end;
    end;
  end;

  -- answer a front request after the swap
  if r = LINE_START then
    Answer(valid, b);
    if readerLine = 0 then
      cover "first line finds no front" !valid;
      cover "frame end meets first-line request" swapped & w = FRAME_END_GOOD;
      cover "frame start meets first-line request" w = FRAME_START;
      if newestValid then
        assert valid & b = newest "first line does not get the newest complete frame";
        assert !contentOlder[b] "frame shown is older than one shown before";
        contentOlder[1 - b] := contentGood[1 - b];
      else
        assert !valid "first line gets a frame before any frame ended good";
      end;
      firstValid := valid;
      if valid then
        firstBuffer := b;
      end;
      bar := true;
    else
      cover "frame end meets a later line's request" w = FRAME_END_GOOD & taken;
      assert valid = firstValid "window line gets another front than the first line";
      if valid then
        assert b = firstBuffer "window line gets another buffer than the first line";
      end;
    end;
    readerInLine := true;
    readerIssued := 0;
    lineValid := valid;
    if valid then
      lineBuffer := b;
    end;
  end;

  if release then
    bar := false;
  end;
end;

startstate "reset"
begin
  for b: BufferId do
    state[b] := FREE;
    undefine store[b];
    undefine contentTag[b];
    contentGood[b] := false;
    contentOlder[b] := false;
  end;
  front := 1;
  frontValid := false;
  bar := false;
  dropping := false;
  writerActive := false;
  undefine writerWord;
  undefine writerBuffer;
  writerTag := 0;
  readerActive := false;
  undefine readerLines;
  undefine readerLine;
  undefine readerInLine;
  undefine readerIssued;
  readerOutstanding := 0;
  undefine outstandingBuffer;
  undefine lineValid;
  undefine lineBuffer;
  undefine firstValid;
  undefine firstBuffer;
  newestValid := false;
  undefine newest;
end;

ruleset w: WriterEvent; r: ReaderEvent; lines: LineCount do
  rule "cycle"
    !(w = WRITER_IDLE & r = READER_IDLE)
    & (r = OUTPUT_FRAME | lines = 0)
    & WriterCan(w) & ReaderCan(r)
  ==>
  begin
    Cycle(w, r, lines);
  end;
end;

-- ownership
invariant "front is SHOWN once valid"
  frontValid -> state[front] = SHOWN;
invariant "an invalid front is FREE"
  !frontValid -> state[front] = FREE;
invariant "back is never SHOWN"
  state[Back()] != SHOWN;
invariant "writer owns only the back"
  (writerActive & !dropping) -> (writerBuffer = Back() & state[writerBuffer] = WRITING);
invariant "bar only inside the reader's output frame"
  bar -> readerActive;

-- progress
liveness "writer takes a frame"
  writerActive & !dropping;
liveness "a COMPLETE back becomes the front"
  state[Back()] != COMPLETE;
liveness "bar clears"
  !bar;
liveness "reader ends its output frame"
  !readerActive;
