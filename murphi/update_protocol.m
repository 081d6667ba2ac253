-- ============================================================================
-- update_protocol.m : update and record links, message model
-- ============================================================================
--
-- Two tiles send updates to two banks over update ports with the credit rule,
-- and bank 0 returns records through its record buffer, its record port and
-- the receive queue to vis_data. Every register of the links moves on one
-- clock rule, so the credit lag is exact. A tile may send any
-- update in any cycle that its registered copy of ready allows, and vis_ready
-- is free in every cycle, which covers rollover bursts and backpressure.
-- Each bank takes the oldest entry for it within WINDOW entries of a port
-- queue, one grant per port a cycle. WINDOW = 1 is head-of-queue arbitration.
--
-- Cut down from the design to finish within minutes:
--   tile 1 sends only first updates with return to bank 0, and bank 1 takes
--   accumulates of tile 0 only, so there is one record path and no scheduler
--   choice (records of one bin come from one bank);
--   the output queue is folded into the receive queue, which vis_ready drains;
--   the banks are offered in a fixed order, not a rotating one;
--   record buffer 2 entries (8 or more in the design), record placed 1 cycle
--   after the grant (4 in the design);
--   update queues 4 entries, ready while 3 or more are free (the rule of the
--   design, whose queue may be deeper);
--   only the bin of tile 0 in bank 0 carries a sequence and a period bit,
--   the others carry no data, and there are no sums.
--
-- The verifier reports a state whose every step returns to itself as a
-- deadlock. Every counter of the model saturates, so a stuck link is caught
-- that way.

const
  TILES        : 2;
  BANKS        : 2;
  QUEUE        : 4;
  FREE         : 3;
  WINDOW       : 4;
  RECORDS      : 2;
  RECEIVE      : 4;

type
  tile_t   : 0 .. TILES - 1;
  bank_t   : 0 .. BANKS - 1;
  action_t : enum { IDLE, ADD_0, RETURN_0, ADD_1 };

  update_t : record
    bank    : bank_t;
    ret     : boolean;
    watched : boolean;
    seq     : boolean;
    period  : boolean;
  end;

  note_t : record
    watched : boolean;
    period  : boolean;
  end;

  slot_t : record
    full : boolean;
    note : note_t;
  end;

var
  -- tiles
  ready_copy  : array [tile_t] of boolean;
  tile_valid  : array [tile_t] of boolean;
  tile_out    : array [tile_t] of update_t;
  next_seq    : boolean;
  next_period : boolean;

  -- update ports
  port_ready  : array [tile_t] of boolean;
  port_count  : array [tile_t] of 0 .. QUEUE;
  port_entry  : array [tile_t] of array [0 .. QUEUE - 1] of update_t;

  -- banks
  gap         : array [bank_t] of 0 .. 4;
  expect_seq  : boolean;
  stage       : boolean;
  stage_note  : note_t;
  held        : 0 .. RECORDS;
  slot        : array [0 .. RECORDS - 1] of slot_t;

  -- record port and top
  record_copy    : boolean;
  record_valid   : boolean;
  record_out     : note_t;
  receive_ready  : boolean;
  receive_count  : 0 .. RECEIVE;
  receive_entry  : array [0 .. RECEIVE - 1] of note_t;
  expect_period  : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function bank_of(action : action_t) : bank_t;
begin
  return (action = ADD_1 ? 1 : 0);
end;

-- oldest entry of a port queue for bank b inside the window, or QUEUE
function oldest_for(t : tile_t; b : bank_t) : 0 .. QUEUE;
begin
  for k : 0 .. QUEUE - 1 do
    if k < port_count[t] & k < WINDOW then
      if port_entry[t][k].bank = b then
        return k;
      end;
    end;
  end;
  return QUEUE;
end;

procedure remove_entry(t : tile_t; position : 0 .. QUEUE - 1);
begin
  for k : 0 .. QUEUE - 2 do
    if k >= position & k + 1 < port_count[t] then
      port_entry[t][k] := port_entry[t][k + 1];
    end;
  end;
  port_count[t] := port_count[t] - 1;
  undefine port_entry[t][port_count[t]];
end;

function reserved() : 0 .. RECORDS;
var
  n : 0 .. RECORDS;
begin
  n := 0;
  for k : 0 .. RECORDS - 1 do
    if k < held then
      if !slot[k].full then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function pending() : 0 .. 1;
begin
  return (stage ? 1 : 0);
end;

function drained() : boolean;
begin
  for t : tile_t do
    if tile_valid[t] | port_count[t] > 0 then
      return false;
    end;
  end;
  return held = 0 & pending() = 0 & !record_valid & receive_count = 0;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
  for t : tile_t do
    ready_copy[t] := true;
    tile_valid[t] := false;
    undefine tile_out[t];
    port_ready[t] := true;
    port_count[t] := 0;
    undefine port_entry[t];
  end;
  next_seq := false;
  next_period := false;
  for b : bank_t do
    gap[b] := 4;
  end;
  expect_seq := false;
  stage := false;
  undefine stage_note;
  held := 0;
  undefine slot;
  record_copy := true;
  record_valid := false;
  undefine record_out;
  receive_ready := true;
  receive_count := 0;
  undefine receive_entry;
  expect_period := false;
end;

-- ----------------------------------------------------------------------------
-- One clock edge
-- ----------------------------------------------------------------------------

ruleset send0 : action_t; send1 : action_t; vis_ready : boolean do
rule "clock"
  (send0 = IDLE | ready_copy[0]) & (send1 = IDLE | send1 = RETURN_0 & ready_copy[1])
==>
var
  free_slots   : 0 .. RECORDS;
  old_port     : array [tile_t] of boolean;
  old_receive  : boolean;
  granted      : array [tile_t] of boolean;
  position     : 0 .. QUEUE;
  choice       : 0 .. TILES;
  b            : bank_t;
  t            : tile_t;
  u            : update_t;
  action       : action_t;
begin
  free_slots := RECORDS - held;
  old_receive := receive_ready;
  for k : tile_t do
    old_port[k] := port_ready[k];
    granted[k] := false;
  end;

  -- Receive queue to vis_data
  if vis_ready & receive_count > 0 then
    if receive_entry[0].watched then
      assert receive_entry[0].period = expect_period
        "records of one bin out of period order, lost or repeated";
      expect_period := !expect_period;
    end;
    for k : 0 .. RECEIVE - 2 do
      if k + 1 < receive_count then
        receive_entry[k] := receive_entry[k + 1];
      end;
    end;
    receive_count := receive_count - 1;
    undefine receive_entry[receive_count];
  end;

  -- Record port: capture, then send the head of the record buffer
  if record_valid then
    assert receive_count < RECEIVE "record written to a full receive queue";
    receive_entry[receive_count] := record_out;
    receive_count := receive_count + 1;
  end;
  receive_ready := RECEIVE - receive_count >= FREE;
  if record_copy & held > 0 & slot[0].full then
    record_valid := true;
    record_out := slot[0].note;
    for s : 0 .. RECORDS - 2 do
      if s + 1 < held then
        slot[s] := slot[s + 1];
      end;
    end;
    held := held - 1;
    undefine slot[held];
  else
    record_valid := false;
    undefine record_out;
  end;
  record_copy := old_receive;

  -- Bank 0 pipeline: the record fills the oldest reserved slot
  if stage then
    position := QUEUE;
    for s : 0 .. RECORDS - 1 do
      if s < held & position = QUEUE then
        if !slot[s].full then
          position := s;
        end;
      end;
    end;
    assert position < QUEUE "record made without a reserved slot";
    slot[position].full := true;
    slot[position].note := stage_note;
  end;
  stage := false;
  undefine stage_note;

  -- Arbitration: each bank takes the oldest entry for it from the
  -- lowest-numbered port queue that holds one, one grant per port, bank 0
  -- first
  for step : 0 .. BANKS - 1 do
    b := step;
    choice := TILES;
    if gap[b] != 1 & gap[b] != 3 then
      for r : 0 .. TILES - 1 do
        t := r;
        if choice = TILES & !granted[t] then
          position := oldest_for(t, b);
          if position < QUEUE then
            if !port_entry[t][position].ret | free_slots > 0 then
              choice := t;
            end;
          end;
        end;
      end;
    end;
    if choice < TILES then
      t := choice;
      position := oldest_for(t, b);
      u := port_entry[t][position];
      if u.watched then
        assert u.seq = expect_seq "updates of one bin out of order, lost or repeated";
        expect_seq := !expect_seq;
      end;
      if u.ret then
        slot[held].full := false;
        undefine slot[held].note;
        held := held + 1;
        free_slots := free_slots - 1;
        stage := true;
        stage_note.watched := u.watched;
        if u.watched then
          stage_note.period := u.period;
        end;
      end;
      remove_entry(t, position);
      granted[t] := true;
      gap[b] := 0;
    elsif gap[b] < 4 then
      gap[b] := gap[b] + 1;
    end;
  end;

  -- Update ports: capture the tile output register
  for k : tile_t do
    if tile_valid[k] then
      assert port_count[k] < QUEUE "update written to a full port queue";
      port_entry[k][port_count[k]] := tile_out[k];
      port_count[k] := port_count[k] + 1;
    end;
    port_ready[k] := QUEUE - port_count[k] >= FREE;
  end;

  -- Tiles
  for k : tile_t do
    action := (k = 0 ? send0 : send1);
    undefine tile_out[k];
    if action = IDLE then
      tile_valid[k] := false;
    else
      tile_valid[k] := true;
      tile_out[k].bank := bank_of(action);
      tile_out[k].ret := action = RETURN_0;
      tile_out[k].watched := k = 0 & action != ADD_1;
      if k = 0 & action != ADD_1 then
        tile_out[k].seq := next_seq;
        next_seq := !next_seq;
        if action = RETURN_0 then
          tile_out[k].period := next_period;
          next_period := !next_period;
        end;
      end;
    end;
    ready_copy[k] := old_port[k];
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every reserved slot is owned by one update in flight"
  reserved() = pending();

invariant "no update or record of the bin left behind once drained"
  drained() -> (expect_seq = next_seq & expect_period = next_period);
