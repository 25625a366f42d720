-- RMW pipeline of one tile, cycle by cycle from fan-out select (cycle 6) to write (cycle 12)

const
  SLOTS: 2;
  OPS: 8;
  MODULUS: 64;

  -- Set to false to drop the compare against the operation selected four cycles earlier
  FORWARD_DISTANCE_FOUR: true;

  -- Set to true to let fan-out select one slot in two consecutive cycles
  SAME_SLOT_BACK_TO_BACK: false;

  -- Set to false to let the tile read empty as soon as its last index has retired
  EMPTY_WAITS_FOR_RMW: true;

type
  Slot: 0..SLOTS - 1;
  Value: 0..MODULUS - 1;
  OpCount: 0..OPS;
  Choice: 0..SLOTS;

  -- expected is model bookkeeping: the slot's value once this add is in
  Stage: record
    valid: boolean;
    slot: Slot;
    addend: Value;
    operand: Value;
    forward_sum: boolean;
    sum: Value;
    expected: Value;
  end;

  WriteRecord: record
    valid: boolean;
    slot: Slot;
    sum: Value;
  end;

var
  scratchpad: array [Slot] of Value;

  -- the operation in each cycle of its pipeline; the RMW unit takes it at read_request
  select: Stage;
  read_request: Stage;
  array_read: Stage;
  read_data: Stage;
  add_one: Stage;
  add_two: Stage;
  write: Stage;

  -- write of the previous cycle, the source for distance four
  last_write: WriteRecord;

  -- adds selected so far, and each slot's value with all of them in. An index retires
  -- in the cycle the RMW unit takes its add.
  issued: OpCount;
  expected: array [Slot] of Value;

procedure ClearStage(var stage: Stage);
begin
  stage.valid := false;
  undefine stage.slot;
  undefine stage.addend;
  undefine stage.operand;
  undefine stage.forward_sum;
  undefine stage.sum;
  undefine stage.expected;
end;

-- The RMW unit's busy flag, from the cycle after it takes an add through the write (8 to 12)
function RmwBusy(): boolean;
begin
  return array_read.valid | read_data.valid | add_one.valid | add_two.valid | write.valid;
end;

function Busy(): boolean;
begin
  return select.valid | read_request.valid | RmwBusy();
end;

-- The tracker holds the index until the end of the cycle in which the RMW unit takes its
-- add, so without the busy flag the tile would read empty from the next cycle on
function TileEmpty(): boolean;
begin
  return !select.valid & !read_request.valid & (!EMPTY_WAITS_FOR_RMW | !RmwBusy());
end;

startstate "idle"
  for s: Slot do
    scratchpad[s] := 3 + 7 * s;
    expected[s] := scratchpad[s];
  end;
  ClearStage(select);
  ClearStage(read_request);
  ClearStage(array_read);
  ClearStage(read_data);
  ClearStage(add_one);
  ClearStage(add_two);
  ClearStage(write);
  last_write.valid := false;
  undefine last_write.slot;
  undefine last_write.sum;
  issued := 0;
end;

-- One clock edge; choice is the slot that fan-out selects, SLOTS for a bubble
ruleset choice: Choice do
  rule "clock"
    (choice = SLOTS & (Busy() | issued < OPS))
    | (choice < SLOTS & issued < OPS
       & (SAME_SLOT_BACK_TO_BACK | !select.valid | select.slot != choice))
  ==>
  var
    next_write: Stage;
    next_add_two: Stage;
    next_add_one: Stage;
    next_read_data: Stage;
    next_select: Stage;
  begin
    -- cycle 12: write
    if write.valid then
      assert write.sum = write.expected "write misses or repeats an add of its slot";
    end;

    -- cycle 11: add stage two into the sum register
    next_write := add_two;

    -- cycle 10: add stage one, the distance-two sum comes from the sum register
    next_add_two := add_one;
    if add_one.valid then
      if add_one.forward_sum then
        assert write.valid & write.slot = add_one.slot "no sum to forward at distance two";
        next_add_two.sum := (write.sum + add_one.addend) % MODULUS;
      else
        next_add_two.sum := (add_one.operand + add_one.addend) % MODULUS;
      end;
    end;

    -- cycle 9: read data and window compare, newest match first
    next_add_one := read_data;
    if read_data.valid then
      next_add_one.forward_sum := false;
      if add_two.valid & add_two.slot = read_data.slot then
        next_add_one.forward_sum := true;
        undefine next_add_one.operand;
      elsif write.valid & write.slot = read_data.slot then
        next_add_one.operand := write.sum;
      elsif FORWARD_DISTANCE_FOUR & last_write.valid & last_write.slot = read_data.slot then
        next_add_one.operand := last_write.sum;
      end;
    end;

    -- cycle 8: array, sees writes of earlier cycles only
    next_read_data := array_read;
    if array_read.valid then
      next_read_data.operand := scratchpad[array_read.slot];
    end;

    -- cycle 6: fan-out select into the op register
    if choice < SLOTS then
      issued := issued + 1;
      expected[choice] := (expected[choice] + issued) % MODULUS;
      next_select.valid := true;
      next_select.slot := choice;
      next_select.addend := issued;
      undefine next_select.operand;
      undefine next_select.forward_sum;
      undefine next_select.sum;
      next_select.expected := expected[choice];
    else
      ClearStage(next_select);
    end;

    -- clock edge
    if write.valid then
      scratchpad[write.slot] := write.sum;
      last_write.valid := true;
      last_write.slot := write.slot;
      last_write.sum := write.sum;
    else
      last_write.valid := false;
      undefine last_write.slot;
      undefine last_write.sum;
    end;
    write := next_write;
    add_two := next_add_two;
    add_one := next_add_one;
    read_data := next_read_data;
    array_read := read_request;
    read_request := select;
    select := next_select;
  end;
end;

-- A scratchpad read or a format change is let in only on an empty tile
invariant "an empty tile holds every retired add"
  TileEmpty() -> forall s: Slot do scratchpad[s] = expected[s] end;
