const
  LANES : 3;
  QUEUE : 2;
  INFLIGHT : 3;

type
  lane_t : 0..LANES-1;
  bank_t : scalarset(2);
  row_t : scalarset(2);
  writer_lane_t : 0..LANES;
  queue_index_t : 0..QUEUE-1;
  queue_count_t : 0..QUEUE;
  inflight_t : 0..INFLIGHT;
  control_t : enum { STALL, RELEASE };
  phase_t : enum { FILL, ARBITRATE, ACCESS };
  mask_t : array [lane_t] of boolean;

  request_t : record
    access : boolean;
    bank : bank_t;
    row : row_t;
  end;

  grant_t : record
    full : boolean;
    writer : boolean;
    write : boolean;
    row : row_t;
    lanes : mask_t;
    lane : lane_t;
  end;

var
  -- tiles
  held : boolean;
  outstanding : array [lane_t] of inflight_t;
  control : control_t;
  control_full : boolean;

  -- arbiter
  queue : array [queue_index_t] of mask_t;
  queue_count : queue_count_t;
  slot_valid : boolean;
  filled : 0..LANES;
  member : mask_t;
  write : boolean;
  request : array [lane_t] of request_t;
  want : mask_t;
  stalled : boolean;
  phase : phase_t;
  finishing : boolean;

  -- banks and return registers, with last_write holding one more than the lane that last wrote a word in this step
  mailbox : array [bank_t] of grant_t;
  last_write : array [bank_t] of array [row_t] of writer_lane_t;
  hold : mask_t;

  -- sample writer, one group is one bank here
  writer_valid : boolean;
  writer_bank : bank_t;
  writer_waited : boolean;
  writer_reserve : boolean;
  writer_granted : boolean;

procedure send_control(message : control_t);
begin
  assert !control_full "control channel overflow";
  control := message;
  control_full := true;
end;

procedure grant_bank(b : bank_t; l : lane_t);
begin
  if mailbox[b].full then
    -- a second lane may only join a read of the same word
    assert !mailbox[b].writer & !mailbox[b].write & !write & mailbox[b].row = request[l].row
      "bank granted twice in one round";
    mailbox[b].lanes[l] := true;
  else
    undefine mailbox[b];
    mailbox[b].full := true;
    mailbox[b].writer := false;
    mailbox[b].write := write;
    mailbox[b].row := request[l].row;
    for j : lane_t do
      mailbox[b].lanes[j] := j = l;
    end;
    mailbox[b].lane := l;
  endif;
end;

startstate
begin
  held := false;
  for l : lane_t do
    outstanding[l] := 0;
    hold[l] := false;
  end;
  undefine control;
  control_full := false;
  undefine queue;
  queue_count := 0;
  slot_valid := false;
  undefine filled;
  undefine member;
  undefine write;
  undefine request;
  undefine want;
  stalled := false;
  phase := ARBITRATE;
  finishing := false;
  for b : bank_t do
    undefine mailbox[b];
    mailbox[b].full := false;
    for r : row_t do
      last_write[b][r] := 0;
    end;
  end;
  writer_valid := false;
  undefine writer_bank;
  writer_waited := false;
  writer_reserve := false;
  writer_granted := false;
end;

-- tiles

ruleset lane0 : boolean; lane1 : boolean; lane2 : boolean do
  rule "tiles send step"
    !held & queue_count < QUEUE & (lane0 | lane1 | lane2)
    & (lane0 -> outstanding[0] < INFLIGHT)
    & (lane1 -> outstanding[1] < INFLIGHT)
    & (lane2 -> outstanding[2] < INFLIGHT)
  ==>
  var
    mask : mask_t;
  begin
    mask[0] := lane0;
    mask[1] := lane1;
    mask[2] := lane2;
    for l : lane_t do
      if mask[l] then
        outstanding[l] := outstanding[l] + 1;
      endif;
    end;
    queue[queue_count] := mask;
    queue_count := queue_count + 1;
  end;
end;

rule "tiles take control"
  control_full
==>
begin
  if control = STALL then
    assert !held "stall while held";
    held := true;
  else
    assert held "release while running";
    held := false;
  endif;
  undefine control;
  control_full := false;
end;

-- sample writer

ruleset b : bank_t do
  rule "writer beat"
    !writer_valid
  ==>
  begin
    writer_valid := true;
    writer_bank := b;
    writer_waited := false;
    writer_reserve := false;
  end;
end;

rule "writer reserves"
  writer_valid & writer_waited & !writer_reserve
==>
begin
  writer_reserve := true;
end;

rule "writer takes grant"
  writer_granted
==>
begin
  assert writer_valid "writer grant without a beat";
  writer_valid := false;
  undefine writer_bank;
  writer_waited := false;
  writer_reserve := false;
  writer_granted := false;
end;

-- slot, whose requests are chosen on entry because nothing ahead of it looks at them

rule "slot takes step"
  phase = ARBITRATE & !slot_valid & queue_count > 0
==>
begin
  member := queue[0];
  for i : queue_index_t do
    if i + 1 < QUEUE then
      queue[i] := queue[i + 1];
    endif;
  end;
  undefine queue[QUEUE - 1];
  queue_count := queue_count - 1;
  slot_valid := true;
  undefine request;
  undefine write;
  filled := 0;
  phase := FILL;
end;

ruleset direction : boolean do
  rule "slot direction"
    phase = FILL & filled = 0 & isundefined(write)
  ==>
  begin
    write := direction;
  end;
end;

ruleset access : boolean; bank : bank_t; row : row_t do
  rule "slot lane"
    phase = FILL & !isundefined(write) & filled < LANES & (member[filled] | !access)
  ==>
  begin
    request[filled].access := access;
    if access then
      request[filled].bank := bank;
      request[filled].row := row;
    endif;
    want[filled] := member[filled] & access;
    filled := filled + 1;
    if filled = LANES then
      -- a step without accesses has no direction
      write := write & exists l : lane_t do want[l] endexists;
      undefine filled;
      phase := ARBITRATE;
    endif;
  end;
end;

-- arbitration round, one clock cycle

rule "round"
  phase = ARBITRATE & (slot_valid | writer_valid)
==>
var
  blocked : boolean;
  winner : boolean;
  grant : mask_t;
  writer_grant : boolean;
  pending : boolean;
begin
  -- lowest lane wins a bank, reads of the winner's word join it
  for l : lane_t do
    grant[l] := false;
    if slot_valid & want[l] then
      blocked := writer_valid & writer_reserve & writer_bank = request[l].bank;
      winner := true;
      for j : lane_t do
        if j < l & want[j] & request[j].bank = request[l].bank & winner then
          winner := false;
          grant[l] := !write & request[j].row = request[l].row & grant[j];
        endif;
      end;
      if winner then
        grant[l] := !blocked;
      endif;
    endif;
  end;

  -- the writer takes its group when no lane asks for it, or at once when it has reserved it
  writer_grant := writer_valid
    & (writer_reserve | !exists l : lane_t do slot_valid & want[l] & request[l].bank = writer_bank endexists);

  for l : lane_t do
    if grant[l] then
      grant_bank(request[l].bank, l);
    endif;
  end;
  if writer_grant then
    assert !mailbox[writer_bank].full "writer and lane on one bank";
    undefine mailbox[writer_bank];
    mailbox[writer_bank].full := true;
    mailbox[writer_bank].writer := true;
    assert !writer_granted "second writer grant";
    writer_granted := true;
  elsif writer_valid then
    writer_waited := true;
  endif;

  -- replay the rest and stall the tiles while any lane is pending
  pending := false;
  for l : lane_t do
    if slot_valid & want[l] & !grant[l] then
      pending := true;
    endif;
    if grant[l] then
      want[l] := false;
    endif;
  end;
  if pending & !stalled then
    send_control(STALL);
    stalled := true;
  elsif !pending & stalled then
    send_control(RELEASE);
    stalled := false;
  endif;
  finishing := slot_valid & !pending;
  phase := ACCESS;
end;

ruleset b : bank_t do
  rule "bank access"
    mailbox[b].full
  ==>
  var
    word : writer_lane_t;
  begin
    if !mailbox[b].writer then
      word := last_write[b][mailbox[b].row];
      if mailbox[b].write then
        assert word < mailbox[b].lane + 1 "lower lane writes a word after a higher lane of its step";
        last_write[b][mailbox[b].row] := mailbox[b].lane + 1;
      else
        assert word = 0 "read of a word written in its own step";
        for l : lane_t do
          if mailbox[b].lanes[l] then
            assert request[l].bank = b & request[l].row = mailbox[b].row "read of another word";
            assert !hold[l] "return register overwritten";
            hold[l] := true;
          endif;
        end;
      endif;
    endif;
    undefine mailbox[b];
    mailbox[b].full := false;
  end;
end;

-- a round retires when the banks, the writer and the tiles have taken its messages, and a finished step returns to
-- all its lanes at once

rule "retire round"
  phase = ACCESS & !writer_granted & !control_full & forall b : bank_t do !mailbox[b].full endforall
==>
var
  highest : writer_lane_t;
begin
  if finishing then
    for l : lane_t do
      if member[l] then
        assert outstanding[l] > 0 "return without a request";
        outstanding[l] := outstanding[l] - 1;
        if request[l].access & !write then
          assert hold[l] "step returned without its data";
        endif;
      else
        assert !hold[l] "data for a lane outside the step";
      endif;
      hold[l] := false;
    end;

    -- every word written by the step holds the highest writing lane
    for b : bank_t do
      for r : row_t do
        highest := 0;
        for l : lane_t do
          if write & member[l] & request[l].access then
            if request[l].bank = b & request[l].row = r then
              highest := l + 1;
            endif;
          endif;
        end;
        assert last_write[b][r] = highest "word does not hold the highest lane's data";
        last_write[b][r] := 0;
      end;
    end;

    slot_valid := false;
    undefine member;
    undefine write;
    undefine request;
    undefine want;
    finishing := false;
  endif;
  phase := ARBITRATE;
end;

liveness "everything returns"
  queue_count = 0 & !slot_valid & !writer_valid & forall l : lane_t do outstanding[l] = 0 endforall;
