const
  LANES : 3;
  BANKS : 2;
  ROWS : 2;
  SKID_DEPTH : 3;
  OUTSTANDING_LIMIT : 4;

type
  lane_t : 0..LANES-1;
  bank_t : scalarset(BANKS);
  row_t : scalarset(ROWS);
  tag_t : 0..15;
  count_t : 0..15;
  skid_index_t : 0..SKID_DEPTH-1;
  skid_count_t : 0..SKID_DEPTH;

  step_t : record
    valid : boolean;
    tag : tag_t;
  end;

  slot_t : record
    valid : boolean;
    open : boolean;
    filled : 0..LANES;
    tag : tag_t;
    write : boolean;
    want : array [lane_t] of boolean;
    reads : array [lane_t] of boolean;
    bank : array [lane_t] of bank_t;
    row : array [lane_t] of row_t;
  end;

  rstage_t : record
    read : array [lane_t] of boolean;
    bank : array [lane_t] of bank_t;
    done : boolean;
    tag : tag_t;
    reads : array [lane_t] of boolean;
  end;

  rsp_t : record
    valid : boolean;
    tag : tag_t;
    reads : array [lane_t] of boolean;
  end;

  writer_t : record
    valid : boolean;
    bank : bank_t;
    reserve : boolean;
  end;

var
  sequence : tag_t;
  op : step_t;
  decode : step_t;
  address : step_t;
  request : step_t;
  stall : boolean;
  stall_copy : boolean;
  skid : array [skid_index_t] of tag_t;
  skid_count : skid_count_t;
  slot : slot_t;
  rstage : rstage_t;
  sram : array [bank_t] of step_t;
  ret : array [lane_t] of step_t;
  rsp : rsp_t;
  writer : writer_t;
  inflight : count_t;

-- arbitration

function blocked(l : lane_t) : boolean;
begin
  return writer.valid & writer.reserve & writer.bank = slot.bank[l];
end;

function requesting(l : lane_t) : boolean;
begin
  return slot.valid & slot.want[l] & !blocked(l);
end;

function granted(l : lane_t) : boolean;
begin
  if !requesting(l) then
    return false;
  endif;
  -- the first lower lane on the bank is its winner
  for j : lane_t do
    if j < l & requesting(j) & slot.bank[j] = slot.bank[l] then
      return !slot.write & slot.row[j] = slot.row[l];
    endif;
  end;
  return true;
end;

function writer_granted() : boolean;
begin
  if !writer.valid then
    return false;
  endif;
  if writer.reserve then
    return true;
  endif;
  return !exists l : lane_t do slot.valid & slot.want[l] & slot.bank[l] = writer.bank endexists;
end;

-- a waiting beat stays and keeps its reservation, the next beat goes to the next group
function writer_choice(valid : boolean; reserve : boolean; bank : bank_t) : boolean;
begin
  if writer.valid & !writer_granted() then
    return valid & bank = writer.bank & (reserve | !writer.reserve);
  endif;
  if !valid then
    return !reserve;
  endif;
  return !writer.valid | bank != writer.bank;
end;

procedure shift_tag(var t : tag_t);
begin
  assert t > 0 "tag below the expected return";
  t := t - 1;
end;

startstate
begin
  sequence := 0;
  clear op;
  undefine op.tag;
  clear decode;
  undefine decode.tag;
  clear address;
  undefine address.tag;
  clear request;
  undefine request.tag;
  stall := false;
  stall_copy := false;
  undefine skid;
  skid_count := 0;
  undefine slot;
  slot.valid := false;
  slot.open := false;
  undefine rstage;
  for l : lane_t do
    rstage.read[l] := false;
  end;
  rstage.done := false;
  for b : bank_t do
    sram[b].valid := false;
    undefine sram[b].tag;
  end;
  for l : lane_t do
    ret[l].valid := false;
    undefine ret[l].tag;
  end;
  undefine rsp;
  rsp.valid := false;
  undefine writer;
  writer.valid := false;
  inflight := 0;
end;

-- requests are chosen when a step enters the slot, one lane at a time, because no stage ahead of the slot looks at them

ruleset write : boolean do
  rule "open slot"
    slot.valid & slot.open & slot.filled = 0
  ==>
  begin
    slot.write := write;
    slot.filled := 1;
  end;
end;

ruleset access : boolean; bank : bank_t; row : row_t do
  rule "fill lane"
    slot.valid & slot.open & slot.filled > 0
  ==>
  var
    l : lane_t;
  begin
    l := slot.filled - 1;
    slot.want[l] := access;
    slot.reads[l] := access & !slot.write;
    if access then
      slot.bank[l] := bank;
      slot.row[l] := row;
    else
      undefine slot.bank[l];
      undefine slot.row[l];
    endif;
    if l = LANES - 1 then
      -- a step without accesses has no direction
      slot.write := slot.write & (exists j : lane_t do slot.want[j] endexists);
      slot.open := false;
      undefine slot.filled;
    else
      slot.filled := slot.filled + 1;
    endif;
  end;
end;

ruleset issue : boolean; writer_valid : boolean; writer_reserve : boolean; writer_bank : bank_t do
  -- one firing is one clock cycle
  rule "cycle"
    !(slot.valid & slot.open) & (issue -> !stall) & writer_choice(writer_valid, writer_reserve, writer_bank)
  ==>
  var
    grant : array [lane_t] of boolean;
    writer_grant : boolean;
    pending : boolean;
    advance : boolean;
    occupancy : count_t;
    lanes_on_bank : 0..LANES;
    row_on_bank : row_t;
    read_on_bank : boolean;
    source : step_t;
    old_stall : boolean;
    delivered : boolean;
  begin
    -- return capture in the tiles
    delivered := rsp.valid;
    if rsp.valid then
      assert rsp.tag = 0 "return out of order or duplicated";
      for l : lane_t do
        if rsp.reads[l] then
          assert ret[l].valid & ret[l].tag = 0 "return register holds another step";
        endif;
      end;
    endif;

    occupancy := inflight + (request.valid ? 1 : 0);
    assert occupancy <= OUTSTANDING_LIMIT "too many steps between request and return register";

    -- grants and pending mask
    for l : lane_t do
      grant[l] := granted(l);
    end;
    writer_grant := writer_granted();
    pending := exists l : lane_t do slot.valid & slot.want[l] & !grant[l] endexists;
    advance := !pending;
    -- the pending set shrinks in every cycle in which the writer does not hold one of its banks
    if pending then
      assert (exists l : lane_t do grant[l] endexists) | (writer_grant & writer.reserve) "no progress";
    endif;

    -- one owner per bank and cycle
    for b : bank_t do
      lanes_on_bank := 0;
      undefine row_on_bank;
      read_on_bank := false;
      for l : lane_t do
        if grant[l] & slot.bank[l] = b then
          if lanes_on_bank > 0 then
            assert !slot.write & slot.row[l] = row_on_bank "two accesses on one bank";
          endif;
          lanes_on_bank := lanes_on_bank + 1;
          row_on_bank := slot.row[l];
          read_on_bank := !slot.write;
        endif;
      end;
      if writer_grant & writer.bank = b then
        assert lanes_on_bank = 0 "writer and lane on one bank";
      endif;
      if writer.valid & writer.reserve & writer.bank = b then
        assert lanes_on_bank = 0 "lane granted on a reserved bank";
      endif;
    end;

    -- return registers take sram output only in the cycle after a read
    for l : lane_t do
      if rstage.read[l] then
        assert sram[rstage.bank[l]].valid "sram output taken without a read";
        ret[l].valid := true;
        ret[l].tag := sram[rstage.bank[l]].tag;
      elsif delivered & rsp.reads[l] then
        ret[l].valid := false;
        undefine ret[l].tag;
      endif;
    end;

    -- return valid from the r stage
    rsp.valid := rstage.done;
    if rstage.done then
      rsp.tag := rstage.tag;
      rsp.reads := rstage.reads;
    else
      undefine rsp.tag;
      undefine rsp.reads;
    endif;

    -- bank outputs for the next cycle
    for b : bank_t do
      sram[b].valid := false;
      undefine sram[b].tag;
    end;
    for l : lane_t do
      if grant[l] & !slot.write then
        sram[slot.bank[l]].valid := true;
        sram[slot.bank[l]].tag := slot.tag;
      endif;
    end;

    -- r stage
    for l : lane_t do
      rstage.read[l] := grant[l] & !slot.write;
      if rstage.read[l] then
        rstage.bank[l] := slot.bank[l];
      else
        undefine rstage.bank[l];
      endif;
    end;
    rstage.done := slot.valid & advance;
    if rstage.done then
      rstage.tag := slot.tag;
      rstage.reads := slot.reads;
    else
      undefine rstage.tag;
      undefine rstage.reads;
    endif;

    -- skid and slot
    source.valid := false;
    undefine source.tag;
    if advance then
      if skid_count > 0 then
        source.valid := true;
        source.tag := skid[0];
        for i : skid_index_t do
          if i + 1 < skid_count then
            skid[i] := skid[i + 1];
          endif;
        end;
        undefine skid[skid_count - 1];
        skid_count := skid_count - 1;
        if request.valid then
          skid[skid_count] := request.tag;
          skid_count := skid_count + 1;
        endif;
      elsif request.valid then
        source := request;
      endif;
      if source.valid then
        undefine slot;
        slot.valid := true;
        slot.open := true;
        slot.filled := 0;
        slot.tag := source.tag;
      else
        undefine slot;
        slot.valid := false;
        slot.open := false;
      endif;
    else
      if request.valid then
        assert skid_count < SKID_DEPTH "skid overflow";
        skid[skid_count] := request.tag;
        skid_count := skid_count + 1;
      endif;
      for l : lane_t do
        if grant[l] then
          slot.want[l] := false;
          undefine slot.bank[l];
          undefine slot.row[l];
        endif;
      end;
    endif;

    -- registered stall and the tiles' copy
    old_stall := stall;
    stall := pending;

    -- tile stages hold while the copy is high
    if stall_copy then
      assert !op.valid "step broadcast while decode holds";
      request.valid := false;
      undefine request.tag;
    else
      request := address;
      address := decode;
      decode := op;
    endif;
    stall_copy := old_stall;

    -- sequencer op register
    if issue then
      op.valid := true;
      op.tag := sequence;
      assert sequence < 15 "tag range";
      sequence := sequence + 1;
    else
      op.valid := false;
      undefine op.tag;
    endif;

    -- writer
    writer.valid := writer_valid;
    if writer_valid then
      writer.bank := writer_bank;
      writer.reserve := writer_reserve;
    else
      undefine writer.bank;
      undefine writer.reserve;
    endif;

    -- steps counted from their request pulse to their return pulse
    inflight := occupancy - (delivered ? 1 : 0);

    -- tags are kept relative to the next expected return
    if delivered then
      shift_tag(sequence);
      if op.valid then shift_tag(op.tag); endif;
      if decode.valid then shift_tag(decode.tag); endif;
      if address.valid then shift_tag(address.tag); endif;
      if request.valid then shift_tag(request.tag); endif;
      for i : skid_index_t do
        if i < skid_count then shift_tag(skid[i]); endif;
      end;
      if slot.valid then shift_tag(slot.tag); endif;
      if rstage.done then shift_tag(rstage.tag); endif;
      if rsp.valid then shift_tag(rsp.tag); endif;
      for b : bank_t do
        if sram[b].valid then shift_tag(sram[b].tag); endif;
      end;
      for l : lane_t do
        if ret[l].valid then shift_tag(ret[l].tag); endif;
      end;
    endif;
  end;
end;
