-- ============================================================================
-- frame_store.m : frame-store hand-over between writer and reader
-- ============================================================================
--
-- One camera's search-side writer and reader against the system-side write
-- and read engines, across dropped frames, early closes (link error or clock
-- loss, completed with pad lines) and search-domain resets. A second camera
-- is reduced to its demand for the shared SDRAM bus.

const
  LINES  : 2;     -- lines per frame
  WORDS  : 2;     -- SDRAM words per line
  FRAMES : 4;     -- frame numbers modulo this
  WDEPTH : 9;     -- write FIFO entries, three lines
  QDEPTH : 2;     -- read requests outstanding
  RDEPTH : 2;     -- read response FIFO entries
  RING   : 2;     -- stripe slots fed by read-back lines

  -- Design rules; make model also checks each one turned off
  ABORT_ON_RESET     : true;
  WHOLE_LINE_ONLY    : true;
  DRAIN_BEFORE_START : true;
  CREDIT_BEFORE_READ : true;

type
  frame_t : 0..FRAMES-1;
  line_t  : 0..LINES-1;
  bank_t  : 0..1;
  word_t  : 0..WORDS;
  kind_t  : enum { HEADER, DATA };

  write_entry_t : record
    kind  : kind_t;
    row   : line_t;
    bank  : bank_t;
    frame : frame_t;
  end;

  request_t : record
    row  : line_t;
    bank : bank_t;
  end;

  response_t : record
    row      : line_t;
    frame    : frame_t;
    complete : boolean;
  end;

  cell_t : record
    frame : frame_t;
    words : word_t;
  end;

  slot_t : enum { FREE, FILLING, FULL };

  awaited_t : record
    row    : line_t;
    frame  : frame_t;
    paired : boolean;
  end;

var
  -- search side
  running      : boolean;
  open         : boolean;
  frame        : frame_t;
  next_line    : 0..LINES;
  words_left   : word_t;
  line_error   : boolean;
  paired       : boolean;
  have_last    : boolean;
  last_clean   : boolean;
  last_frame   : frame_t;
  pending      : array [0..QDEPTH-1] of awaited_t;
  pending_n    : 0..QDEPTH;
  received     : word_t;
  ring         : array [0..RING-1] of slot_t;

  -- crossings
  wq           : array [0..WDEPTH-1] of write_entry_t;
  wq_n         : 0..WDEPTH;
  rq           : array [0..QDEPTH-1] of request_t;
  rq_n         : 0..QDEPTH;
  rs           : array [0..RDEPTH-1] of response_t;
  rs_n         : 0..RDEPTH;
  reset_seen   : boolean;   -- system side has seen the last search reset

  -- system side
  write_busy   : boolean;
  write_row    : line_t;
  write_bank   : bank_t;
  write_left   : word_t;
  read_busy    : boolean;
  read_row     : line_t;
  read_bank    : bank_t;
  read_left    : word_t;
  bus_owner    : enum { NOBODY, WRITER, READER, OTHER };
  sdram        : array [bank_t] of array [line_t] of cell_t;

-- ----------------------------------------------------------------------------
-- Queue helpers
-- ----------------------------------------------------------------------------
procedure push_write(k : kind_t; r : line_t; b : bank_t; f : frame_t);
begin
  assert wq_n < WDEPTH "write FIFO overflow";
  wq[wq_n].kind := k; wq[wq_n].row := r; wq[wq_n].bank := b; wq[wq_n].frame := f;
  wq_n := wq_n + 1;
end;

procedure pop_write();
begin
  for i : 0..WDEPTH-2 do
    if i + 1 < wq_n then wq[i] := wq[i+1]; else undefine wq[i]; endif;
  endfor;
  undefine wq[WDEPTH-1];
  wq_n := wq_n - 1;
end;

procedure pop_request();
begin
  for i : 0..QDEPTH-2 do
    if i + 1 < rq_n then rq[i] := rq[i+1]; else undefine rq[i]; endif;
  endfor;
  undefine rq[QDEPTH-1];
  rq_n := rq_n - 1;
end;

procedure pop_response();
begin
  for i : 0..RDEPTH-2 do
    if i + 1 < rs_n then rs[i] := rs[i+1]; else undefine rs[i]; endif;
  endfor;
  undefine rs[RDEPTH-1];
  rs_n := rs_n - 1;
end;

procedure pop_pending();
begin
  for i : 0..QDEPTH-2 do
    if i + 1 < pending_n then pending[i] := pending[i+1]; else undefine pending[i]; endif;
  endfor;
  undefine pending[QDEPTH-1];
  pending_n := pending_n - 1;
end;

function previous(f : frame_t) : frame_t;
begin
  return (f + FRAMES - 1) % FRAMES;
end;

-- ----------------------------------------------------------------------------
-- Search side
-- ----------------------------------------------------------------------------
-- A frame start needs the write FIFO drained. In the unit the vertical
-- blanking (1.33 ms) is far longer than the drain of one line (a few us);
-- the frame-store testbench asserts the same condition at every frame start.
ruleset skip : 1..2 do
  rule "frame start"
    running & !open & (wq_n = 0 | !DRAIN_BEFORE_START) & reset_seen
  ==>
    frame      := (frame + skip) % FRAMES;
    paired     := have_last & last_clean & last_frame = previous(frame);
    open       := true;
    next_line  := 0;
    words_left := 0;
    line_error := false;
  endrule;
endruleset;

-- Line start: header, then the previous frame's line on a free stripe slot
rule "line start"
  running & open & next_line < LINES & words_left = 0 & wq_n < WDEPTH &
  rq_n < QDEPTH & pending_n < QDEPTH &
  (ring[next_line % RING] = FREE | !CREDIT_BEFORE_READ)
==>
  push_write(HEADER, next_line, frame % 2, frame);
  rq[rq_n].row  := next_line;
  rq[rq_n].bank := previous(frame) % 2;
  rq_n := rq_n + 1;
  pending[pending_n].row    := next_line;
  pending[pending_n].frame  := frame;
  pending[pending_n].paired := paired;
  pending_n := pending_n + 1;
  if ring[next_line % RING] = FREE then
    ring[next_line % RING] := FILLING;
  endif;
  words_left := WORDS;
endrule;

rule "line word"
  running & open & words_left > 0 & wq_n < WDEPTH
==>
  push_write(DATA, next_line, frame % 2, frame);
  words_left := words_left - 1;
  if words_left = 0 then
    next_line := next_line + 1;
  endif;
endrule;

-- Link error or clock loss: the rest of the frame is pad lines, not clean
rule "line error"
  running & open & !line_error
==>
  line_error := true;
endrule;

rule "frame end"
  running & open & next_line = LINES & words_left = 0
==>
  open       := false;
  have_last  := true;
  last_clean := !line_error;
  last_frame := frame;
endrule;

rule "response word"
  running & rs_n > 0
==>
  assert pending_n > 0 "response without a request";
  assert rs[0].row = pending[0].row "response for another line";
  assert ring[rs[0].row % RING] = FILLING "read-back into a slot in use";
  if pending[0].paired then
    assert rs[0].frame = previous(pending[0].frame) & rs[0].complete "paired frame read stale data";
  endif;
  received := received + 1;
  if received = WORDS then
    ring[pending[0].row % RING] := FULL;
    pop_pending();
    received := 0;
  endif;
  pop_response();
endrule;

ruleset s : 0..RING-1 do
  rule "search consumes slot"
    running & ring[s] = FULL
  ==>
    ring[s] := FREE;
  endrule;
endruleset;

-- Search-domain reset: search state and both sides of each FIFO cleared
rule "search reset"
  true
==>
  running    := true;
  open       := false;
  have_last  := false;
  words_left := 0;
  received   := 0;
  pending_n  := 0;
  undefine pending;
  for i : 0..RING-1 do ring[i] := FREE; endfor;
  wq_n := 0; undefine wq;
  rq_n := 0; undefine rq;
  rs_n := 0; undefine rs;
  reset_seen := false;
endrule;

-- ----------------------------------------------------------------------------
-- System side
-- ----------------------------------------------------------------------------
-- The FIFO holds its far side in reset until that side has seen it, so a
-- multi-word engine must abort there. Without the abort a write engine takes
-- the next header as line data and a read engine fills the fresh response
-- FIFO with stale words (both found by this model).
rule "system sees reset"
  !reset_seen
==>
  reset_seen := true;
  if ABORT_ON_RESET then
    write_busy := false;
    read_busy  := false;
    undefine write_row; undefine write_bank; undefine write_left;
    undefine read_row;  undefine read_bank;  undefine read_left;
    if bus_owner = WRITER | bus_owner = READER then
      bus_owner := NOBODY;
    endif;
  endif;
endrule;

-- A line is taken only when all its words are queued, so the writer never
-- holds the bus waiting for the search side.
rule "write line start"
  reset_seen & !write_busy & bus_owner = NOBODY &
  (wq_n > WORDS | (!WHOLE_LINE_ONLY & wq_n > 0))
==>
  assert wq[0].kind = HEADER "line data without a header";
  write_busy := true;
  write_row  := wq[0].row;
  write_bank := wq[0].bank;
  write_left := WORDS;
  bus_owner  := WRITER;
  sdram[wq[0].bank][wq[0].row].frame := wq[0].frame;
  sdram[wq[0].bank][wq[0].row].words := 0;
  pop_write();
endrule;

rule "write word"
  reset_seen & write_busy & (wq_n > 0 | WHOLE_LINE_ONLY)
==>
  assert wq_n > 0 "writer holds the bus on an empty FIFO";
  assert wq[0].kind = DATA "header inside a line";
  assert wq[0].row = write_row & wq[0].bank = write_bank "word of another line";
  sdram[write_bank][write_row].words := sdram[write_bank][write_row].words + 1;
  write_left := write_left - 1;
  pop_write();
  if write_left = 0 then
    write_busy := false;
    bus_owner  := NOBODY;
    undefine write_row; undefine write_bank; undefine write_left;
  endif;
endrule;

-- A read starts only when the response FIFO has room for the whole line
rule "read line start"
  reset_seen & !read_busy & bus_owner = NOBODY & rq_n > 0 &
  (rs_n = 0 | !WHOLE_LINE_ONLY)
==>
  read_busy := true;
  read_row  := rq[0].row;
  read_bank := rq[0].bank;
  read_left := WORDS;
  bus_owner := READER;
  pop_request();
endrule;

rule "read word"
  reset_seen & read_busy & (rs_n < RDEPTH | WHOLE_LINE_ONLY)
==>
  assert rs_n < RDEPTH "reader holds the bus on a full FIFO";
  rs[rs_n].row      := read_row;
  rs[rs_n].frame    := sdram[read_bank][read_row].frame;
  rs[rs_n].complete := sdram[read_bank][read_row].words = WORDS;
  rs_n := rs_n + 1;
  read_left := read_left - 1;
  if read_left = 0 then
    read_busy := false;
    bus_owner := NOBODY;
    undefine read_row; undefine read_bank; undefine read_left;
  endif;
endrule;

-- The other camera's streams and refresh take the bus when it is free
rule "other stream takes bus"
  bus_owner = NOBODY
==>
  bus_owner := OTHER;
endrule;

rule "other stream releases bus"
  bus_owner = OTHER
==>
  bus_owner := NOBODY;
endrule;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------
startstate
begin
  running    := false;
  open       := false;
  frame      := 0;
  next_line  := 0;
  words_left := 0;
  line_error := false;
  paired     := false;
  have_last  := false;
  last_clean := false;
  last_frame := 0;
  pending_n  := 0;
  received   := 0;
  for i : 0..RING-1 do ring[i] := FREE; endfor;
  wq_n := 0;
  rq_n := 0;
  rs_n := 0;
  reset_seen := true;
  write_busy := false;
  read_busy  := false;
  bus_owner  := NOBODY;
  for b : bank_t do
    for r : line_t do
      sdram[b][r].frame := 0;
      sdram[b][r].words := 0;
    endfor;
  endfor;
end;

invariant "no engine holds the bus while its FIFO stalls it"
  (write_busy & reset_seen -> wq_n > 0 | bus_owner != WRITER) &
  (read_busy & reset_seen -> rs_n < RDEPTH);

invariant "bus owner matches engine state"
  (bus_owner = WRITER -> write_busy) & (bus_owner = READER -> read_busy) &
  (write_busy -> bus_owner = WRITER) & (read_busy -> bus_owner = READER);

invariant "every queued read is awaited"
  !reset_seen | pending_n >= rq_n + (read_busy ? 1 : 0);
