-- ============================================================================
-- checker_ring.m : checker backward-row ring pipeline, cycle by cycle
-- ============================================================================
--
-- Scaled-down checker: rows of W pixels, frames of H rows, a vertical search
-- range of +/-DY, a backward ring of R row banks, forward rows held in F
-- banks and a checked-map ring of K rows for the 3x3 hole fill. One rule is
-- one clock cycle. Every table carries the row it holds, so each read can be
-- checked for the row it was meant to see. Vector values are left out: the
-- lookup address comes from a nondeterministic forward vector instead.

const
  W  : 2;          -- pixels per row
  H  : 3;          -- rows per frame, not a multiple of R on purpose
  DY : 1;          -- vertical search range
  R  : 4;          -- backward ring rows, 2 * DY + 2
  F  : 3;          -- forward rows held, R - DY
  K  : 4;          -- checked-map rows for the fill
  D  : 3;          -- input FIFO entries
  S  : 12;         -- row sequence numbers modulo this (a multiple of H and R)

  -- Design rules; make model also checks each one turned off
  RUNNING_ROW_INDEX   : true;   -- banks indexed by a row count that runs across frames
  CHECK_WAITS_FOR_ROWS : true;  -- row y checked only after rows to y + DY are written
  CHECK_WAITS_FOR_FILL : true;  -- row y checked only when its checked-map slot is free
  GATE_ON_OLDEST_LOOKUP : true; -- writer gated by the oldest row still in the pipeline

type
  seq_t   : 0..S-1;
  x_t     : 0..W-1;
  count_t : 0..W;
  dy_t    : -DY..DY;
  dx_t    : -1..1;

  bank_t : record
    row   : seq_t;
    count : count_t;
  end;

  stage_t : record
    valid : boolean;
    row   : seq_t;
    x     : x_t;
    target_row : seq_t;
    target_x   : x_t;
  end;

var
  -- search side
  source_row  : seq_t;
  source_x    : x_t;
  queued      : 0..D;

  -- ring writer
  write_row   : seq_t;
  write_x     : x_t;
  backward    : array [0..R-1] of bank_t;
  forward     : array [0..F-1] of bank_t;

  -- lookup pipeline
  check_row    : seq_t;
  check_x      : x_t;
  lookup       : stage_t;
  compare      : stage_t;
  checked      : array [0..K-1] of bank_t;

  -- hole fill and output
  fill_row    : seq_t;
  fill_x      : x_t;

function distance(a : seq_t; b : seq_t) : 0..S-1;
begin
  return (a + S - b) % S;
end;

function line_of(s : seq_t) : 0..H-1;
begin
  return s % H;
end;

function backward_bank(s : seq_t) : 0..R-1;
begin
  if RUNNING_ROW_INDEX then
    return s % R;
  else
    return line_of(s) % R;
  endif;
end;

function last_needed(s : seq_t) : 0..DY;
begin
  if line_of(s) + DY <= H - 1 then
    return DY;
  else
    return H - 1 - line_of(s);
  endif;
end;

-- rows written completely, as seen at the start of the cycle
function written(s : seq_t) : boolean;
begin
  return distance(write_row, check_row) > distance(s, check_row);
end;

function checked_complete(s : seq_t) : boolean;
begin
  return checked[s % K].row = s & checked[s % K].count = W;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------
ruleset produce : boolean; ready : boolean; dy : dy_t; dx : dx_t do
  rule "cycle"
    (line_of(check_row) + dy >= 0) & (line_of(check_row) + dy <= H - 1) &
    (check_x + dx >= 0) & (check_x + dx <= W - 1)
  ==>
  var
    take       : boolean;
    start      : boolean;
    fill       : boolean;
    write_bank : 0..R-1;
    next_lookup : stage_t;
    oldest     : seq_t;
  begin
    -- Writer: takes the FIFO head unless its banks are still in use. The
    -- issue stage moves on to the next row while the last lookup of the row
    -- before is still to read its bank, so the gate looks at that lookup.
    oldest := check_row;
    if GATE_ON_OLDEST_LOOKUP & lookup.valid then
      oldest := lookup.row;
    endif;
    take := queued > 0 & distance(write_row, oldest) <= R - DY - 1;
    if !RUNNING_ROW_INDEX & queued > 0 then
      -- Row numbers restart each frame, so a new frame's rows pass the gate
      take := line_of(write_row) < line_of(oldest) |
              line_of(write_row) - line_of(oldest) <= R - DY - 1;
    endif;
    write_bank := backward_bank(write_row);

    -- Lookup issue: one pixel of the current check row per cycle
    start := true;
    if CHECK_WAITS_FOR_ROWS then
      start := start & written((check_row + last_needed(check_row)) % S);
    else
      start := start & distance(write_row, check_row) > 0;
    endif;
    if CHECK_WAITS_FOR_FILL then
      start := start & distance(check_row, fill_row) <= K - 2;
    endif;

    -- Fill: row y needs checked rows y - 1 to y + 1 of its own frame
    fill := ready & checked_complete(fill_row);
    if line_of(fill_row) > 0 then
      fill := fill & checked_complete((fill_row + S - 1) % S);
    endif;
    if line_of(fill_row) < H - 1 then
      fill := fill & checked_complete((fill_row + 1) % S);
    endif;

    -- Compare stage: the backward word read last cycle
    if compare.valid then
      assert backward[backward_bank(compare.target_row)].row = compare.target_row &
             backward[backward_bank(compare.target_row)].count = W
             "lookup read a row other than its endpoint row";
      if compare.x = 0 then
        checked[compare.row % K].row   := compare.row;
        checked[compare.row % K].count := 1;
      else
        assert checked[compare.row % K].row = compare.row "checked map slot changed hands";
        checked[compare.row % K].count := checked[compare.row % K].count + 1;
      endif;
    endif;

    -- Lookup stage: one bank read per cycle, never the bank being written
    if lookup.valid then
      assert forward[lookup.row % F].row = lookup.row &
             forward[lookup.row % F].count = W
             "forward row overwritten before its check";
      assert !(take & write_bank = backward_bank(lookup.target_row))
             "lookup and write on one bank";
    endif;
    compare := lookup;

    next_lookup.valid := start;
    if start then
      next_lookup.row        := check_row;
      next_lookup.x          := check_x;
      next_lookup.target_row := (check_row + S + dy) % S;
      next_lookup.target_x   := check_x + dx;
      if check_x = W - 1 then
        check_x   := 0;
        check_row := (check_row + 1) % S;
      else
        check_x := check_x + 1;
      endif;
    else
      undefine next_lookup.row;
      undefine next_lookup.x;
      undefine next_lookup.target_row;
      undefine next_lookup.target_x;
    endif;
    lookup := next_lookup;

    -- Fill stage output, in raster order by construction; the slots read
    -- must still hold the rows around fill_row
    if fill then
      if fill_x = W - 1 then
        fill_x   := 0;
        fill_row := (fill_row + 1) % S;
      else
        fill_x := fill_x + 1;
      endif;
    endif;

    -- Ring writes
    if take then
      if write_x = 0 then
        backward[write_bank].row   := write_row;
        backward[write_bank].count := 1;
        forward[write_row % F].row   := write_row;
        forward[write_row % F].count := 1;
      else
        backward[write_bank].count := backward[write_bank].count + 1;
        forward[write_row % F].count := forward[write_row % F].count + 1;
      endif;
      if write_x = W - 1 then
        write_x   := 0;
        write_row := (write_row + 1) % S;
      else
        write_x := write_x + 1;
      endif;
      queued := queued - 1;
    endif;

    -- Search side: never waits; the FIFO depth is checked separately
    if produce & queued < D then
      queued := queued + 1;
      if source_x = W - 1 then
        source_x   := 0;
        source_row := (source_row + 1) % S;
      else
        source_x := source_x + 1;
      endif;
    endif;
  endrule;
endruleset;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------
startstate
begin
  source_row := 0;
  source_x   := 0;
  queued     := 0;
  write_row  := 0;
  write_x    := 0;
  check_row  := 0;
  check_x    := 0;
  fill_row   := 0;
  fill_x     := 0;
  lookup.valid  := false;
  compare.valid := false;
  for k : 0..R-1 do backward[k].row := (k + S - R) % S; backward[k].count := W; endfor;
  for k : 0..F-1 do forward[k].row  := (k + S - F) % S; forward[k].count  := W; endfor;
  for k : 0..K-1 do checked[k].row  := (k + S - K) % S; checked[k].count  := W; endfor;
end;

invariant "fill reads held rows"
  distance(check_row, fill_row) <= K - 1;

invariant "writer ahead of check, check ahead of fill"
  distance(write_row, check_row) <= R - DY &
  distance(check_row, fill_row) <= K;
