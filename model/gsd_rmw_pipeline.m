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

  -- operand of cycle 9, selected by the compare of cycle 8
  Source: enum { ArrayData, StageTwo, SumRegister, WrittenRegister };

  -- expected is model bookkeeping: the slot's value once this add is in
  Stage: record
    valid: boolean;
    slot: Slot;
    addend: Value;
    operand: Value;
    source: Source;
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
  undefine stage.source;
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

    -- cycle 10: add stage one
    next_add_two := add_one;
    if add_one.valid then
      next_add_two.sum := (add_one.operand + add_one.addend) % MODULUS;
    end;

    -- cycle 9: read data, or the sum that the registered select names, into the operand register.
    -- At distance two that is the second add stage's output, which its sum register takes at the
    -- same edge.
    next_add_one := read_data;
    if read_data.valid then
      if read_data.source = StageTwo then
        assert add_two.valid & add_two.slot = read_data.slot "distance-two source left its stage";
        next_add_one.operand := add_two.sum;
      elsif read_data.source = SumRegister then
        assert write.valid & write.slot = read_data.slot "distance-three source left its stage";
        next_add_one.operand := write.sum;
      elsif read_data.source = WrittenRegister then
        assert last_write.valid & last_write.slot = read_data.slot "distance-four source left its stage";
        next_add_one.operand := last_write.sum;
      end;
      undefine next_add_one.source;
    end;

    -- cycle 8: array read, which sees writes of earlier cycles only, and the window compare
    -- against the adds selected two to four cycles earlier, newest first
    next_read_data := array_read;
    if array_read.valid then
      next_read_data.operand := scratchpad[array_read.slot];
      if add_one.valid & add_one.slot = array_read.slot then
        next_read_data.source := StageTwo;
      elsif add_two.valid & add_two.slot = array_read.slot then
        next_read_data.source := SumRegister;
      elsif FORWARD_DISTANCE_FOUR & write.valid & write.slot = array_read.slot then
        next_read_data.source := WrittenRegister;
      else
        next_read_data.source := ArrayData;
      end;
    end;

    -- cycle 6: fan-out select into the op register
    if choice < SLOTS then
      issued := issued + 1;
      expected[choice] := (expected[choice] + issued) % MODULUS;
      next_select.valid := true;
      next_select.slot := choice;
      next_select.addend := issued;
      undefine next_select.operand;
      undefine next_select.source;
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
