-- ============================================================================
-- bank_pipeline.m : one accumulator bank, cycle model
-- ============================================================================
--
-- One bank with its grant rule, its pipeline and its record buffer, clock by
-- clock. Stages by edges after the grant (the grant is edge 1):
--
--   age 1  bank input register
--   age 2  SRAM read
--   age 3  read data registered, or the write data of the update two grants
--          back when it names the same row (the only bypass)
--   age 4  add or first select, write data registered, record placed
--   age 5  SRAM write
--
-- A grant is refused 1 or 3 cycles after the previous one, and a first update
-- with return needs a free record slot, which it reserves. Nothing else stalls.
-- Every cycle may offer any update (row, kind, value) and the record port may
-- or may not take a record.
--
-- Cut down: 2 rows, sums and accumulators modulo 4, record buffer 2 entries
-- (8 or more in the design), and the record port takes at most one record a
-- cycle with no credit lag (the lag is in the message model).

const
  ROWS    : 2;
  MODULUS : 4;
  RECORDS : 2;
  DEPTH   : 5;

type
  row_t   : 0 .. ROWS - 1;
  value_t : 0 .. MODULUS - 1;
  kind_t  : enum { ADD, FIRST, FIRST_RETURN };
  age_t   : 1 .. DEPTH;

  stage_t : record
    valid     : boolean;
    row       : row_t;
    kind      : kind_t;
    sum       : value_t;
    expect    : value_t;    -- row contents before this update, in grant order
    read_data : value_t;
    write     : value_t;
  end;

var
  memory  : array [row_t] of value_t;
  latest  : array [row_t] of value_t;
  gap     : 0 .. 4;
  stage   : array [age_t] of stage_t;
  held    : 0 .. RECORDS;
  full    : array [0 .. RECORDS - 1] of boolean;
  saved   : array [0 .. RECORDS - 1] of value_t;
  returns : array [0 .. RECORDS - 1] of value_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure clear_stage(a : age_t);
begin
  stage[a].valid := false;
  undefine stage[a].row;
  undefine stage[a].kind;
  undefine stage[a].sum;
  undefine stage[a].expect;
  undefine stage[a].read_data;
  undefine stage[a].write;
end;

function in_flight() : 0 .. DEPTH;
var
  n : 0 .. DEPTH;
begin
  n := 0;
  for a : age_t do
    if stage[a].valid then
      if stage[a].kind = FIRST_RETURN & a <= 4 then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function reserved() : 0 .. RECORDS;
var
  n : 0 .. RECORDS;
begin
  n := 0;
  for k : 0 .. RECORDS - 1 do
    if k < held then
      if !full[k] then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
  for r : row_t do
    memory[r] := 0;
    latest[r] := 0;
  end;
  gap := 4;
  for a : age_t do
    clear_stage(a);
  end;
  held := 0;
  undefine full;
  undefine saved;
  undefine returns;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

procedure clock(offer : boolean; row : row_t; kind : kind_t; sum : value_t;
                drain : boolean);
var
  position : 0 .. RECORDS;
begin
  -- Single SRAM port
  assert !(stage[2].valid & stage[5].valid) "SRAM read and write in one cycle";

  -- Age 5: SRAM write
  if stage[5].valid then
    memory[stage[5].row] := stage[5].write;
  end;

  -- Age 4: add or first select, record placed in the oldest reserved slot
  if stage[4].valid then
    if stage[4].kind = ADD then
      stage[4].write := (stage[4].read_data + stage[4].sum) % MODULUS;
    else
      stage[4].write := stage[4].sum;
    end;
    if stage[4].kind = FIRST_RETURN then
      position := RECORDS;
      for k : 0 .. RECORDS - 1 do
        if k < held & position = RECORDS then
          if !full[k] then
            position := k;
          end;
        end;
      end;
      assert position < RECORDS "record placed without a reserved slot";
      full[position] := true;
      saved[position] := stage[4].read_data;
      returns[position] := stage[4].expect;
    end;
  end;

  -- Age 3: read data registered, bypass from the write data register
  if stage[3].valid then
    if stage[5].valid & stage[5].row = stage[3].row then
      stage[3].read_data := stage[5].write;
    end;
    assert stage[3].kind = FIRST | stage[3].read_data = stage[3].expect
      "read data is not the latest write";
  end;

  -- Age 2: SRAM read
  if stage[2].valid then
    stage[2].read_data := memory[stage[2].row];
  end;

  -- Record port
  if drain & held > 0 then
    if full[0] then
      assert saved[0] = returns[0] "record holds a stale value";
      for k : 0 .. RECORDS - 2 do
        if k + 1 < held then
          full[k] := full[k + 1];
          if full[k + 1] then
            saved[k] := saved[k + 1];
            returns[k] := returns[k + 1];
          else
            undefine saved[k];
            undefine returns[k];
          end;
        end;
      end;
      held := held - 1;
      undefine full[held];
      undefine saved[held];
      undefine returns[held];
    end;
  end;

  -- Advance
  for k : 1 .. DEPTH - 1 do
    stage[DEPTH + 1 - k] := stage[DEPTH - k];
  end;
  clear_stage(1);

  -- Grant
  if offer then
    stage[1].valid := true;
    stage[1].row := row;
    stage[1].kind := kind;
    stage[1].sum := sum;
    stage[1].expect := latest[row];
    if kind = ADD then
      latest[row] := (latest[row] + sum) % MODULUS;
    else
      latest[row] := sum;
    end;
    if kind = FIRST_RETURN then
      full[held] := false;
      held := held + 1;
    end;
    gap := 1;
  elsif gap < 4 then
    gap := gap + 1;
  end;
end;

ruleset row : row_t; kind : kind_t; sum : 0 .. 1; drain : boolean do
rule "grant"
  gap != 1 & gap != 3 & (kind != FIRST_RETURN | held < RECORDS)
==>
begin
  clock(true, row, kind, sum, drain);
end;
end;

ruleset drain : boolean do
rule "no grant"
  true
==>
begin
  clock(false, 0, ADD, 0, drain);
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every reserved slot is owned by one update in flight"
  reserved() = in_flight();

invariant "a row in no update in flight holds its latest value"
  forall r : row_t do
    (forall a : age_t do !stage[a].valid | stage[a].row != r end)
      -> memory[r] = latest[r]
  end;
