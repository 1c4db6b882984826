-- Acknowledgment pipe model

const
  TAGS: 3;
  REGIONS: 2;
  RETRIES: 1;

  -- Set to read the count in A3 and write it in A4, the DR-1 design.
  DR1_VARIANT: false;

type
  tag_t: 0..TAGS-1;
  tag_or_none_t: 0..TAGS;
  region_t: 0..REGIONS-1;
  count_t: 0..TAGS;
  retry_t: 0..RETRIES;
  code_t: enum { STASHED, REFUSED };

  stage_t: record
    valid: boolean;
    tag: tag_t;
    code: code_t;
    region: region_t;
    count: count_t;
  end;

var
  -- tag allocator and tracker
  busy: array [tag_t] of boolean;
  retry: array [tag_t] of retry_t;
  tracker: array [tag_t] of region_t;

  -- fence control
  count: array [region_t] of count_t;
  pending: array [region_t] of boolean;
  walks_done: array [region_t] of boolean;

  -- pipe stages, A5 being the fence_done register
  a1: stage_t;
  a2: stage_t;
  a3: stage_t;
  a4: stage_t;
  done_valid: boolean;
  done_region: region_t;

  -- fabric: a command is out, or a refused tag waits for its re-issue
  in_fabric: array [tag_t] of boolean;
  waiting: array [tag_t] of boolean;

function busy_of(r: region_t): count_t;
var n: count_t;
begin
  n := 0;
  for t: tag_t do
    if busy[t] & tracker[t] = r then
      n := n + 1;
    end;
  end;
  return n;
end;

function release_ready(r: region_t): boolean;
begin
  return pending[r] & walks_done[r] & count[r] = 0
         & !(done_valid & done_region = r);
end;

function release_due(r: region_t): boolean;
begin
  return pending[r] & walks_done[r] & busy_of(r) = 0
         & !(done_valid & done_region = r);
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

startstate "reset"
begin
  for t: tag_t do
    busy[t] := false;
    retry[t] := 0;
    undefine tracker[t];
    in_fabric[t] := false;
    waiting[t] := false;
  end;
  for r: region_t do
    count[r] := 0;
    pending[r] := false;
    walks_done[r] := false;
  end;
  clear_stage(a1);
  clear_stage(a2);
  clear_stage(a3);
  clear_stage(a4);
  done_valid := false;
  undefine done_region;
end;

-- Each firing is one clk edge. The acknowledgment at the pin, a grant
-- and fence_done_ready are the inputs of that cycle.
ruleset ack_tag: tag_or_none_t; ack_code: code_t;
        grant_tag: tag_or_none_t; grant_region: region_t;
        done_ready: boolean do
rule "clock"
  (ack_tag = TAGS | in_fabric[ack_tag])
  & (ack_tag != TAGS | ack_code = STASHED)
  & (grant_tag = TAGS
     | (!busy[grant_tag] & pending[grant_region] & !walks_done[grant_region]))
  & (grant_tag != TAGS | grant_region = 0)
==>
var
  taken: boolean;
  available: boolean;
  loaded: boolean;
  load_region: region_t;
  decrement: array [region_t] of count_t;
  increment: array [region_t] of count_t;
  next: stage_t;
  live: array [region_t] of count_t;
  read: stage_t;
begin
  -- tracker and count as read in this cycle, before the edge
  live := count;
  read := a2;
  if read.valid then
    read.region := tracker[read.tag];
  end;

  -- A5 release register
  taken := done_valid & done_ready;
  if taken then
    pending[done_region] := false;
    walks_done[done_region] := false;
  end;
  available := !done_valid | taken;
  loaded := false;
  if available then
    for r: region_t do
      if !loaded & release_ready(r) then
        loaded := true;
        load_region := r;
      end;
    end;
  end;

  -- check the release against the tags
  for r: region_t do
    if available & !loaded & release_due(r) then
      error "lost release: region idle with no busy tag but not released";
    end;
  end;
  if loaded then
    assert busy_of(load_region) = 0 "release with a busy tag of the region";
  end;
  if taken then
    done_valid := false;
    undefine done_region;
  end;
  if loaded then
    done_valid := true;
    done_region := load_region;
  end;

  -- A4 busy check and clear
  for r: region_t do
    decrement[r] := 0;
    increment[r] := 0;
  end;
  if a4.valid then
    if !busy[a4.tag] then
      error "acknowledgment for a free tag";
    end;
    if a4.code = STASHED | retry[a4.tag] = RETRIES then
      busy[a4.tag] := false;
      retry[a4.tag] := 0;
      undefine tracker[a4.tag];
      decrement[a4.region] := 1;
    else
      retry[a4.tag] := retry[a4.tag] + 1;
      waiting[a4.tag] := true;
    end;
  end;

  -- grant
  if grant_tag != TAGS then
    busy[grant_tag] := true;
    retry[grant_tag] := 0;
    tracker[grant_tag] := grant_region;
    increment[grant_region] := 1;
    in_fabric[grant_tag] := true;
  end;

  -- count in place, or from the A3 read in the variant
  for r: region_t do
    if DR1_VARIANT & a4.valid & a4.region = r & decrement[r] = 1 then
      count[r] := a4.count - 1 + increment[r];
    else
      count[r] := count[r] - decrement[r] + increment[r];
    end;
  end;

  -- A3 to A4
  next := a3;
  if next.valid & DR1_VARIANT then
    next.count := live[next.region];
  end;
  a4 := next;

  -- A2 to A3 with the tracker entry
  a3 := read;

  -- A1 to A2
  a2 := a1;

  -- port register
  if ack_tag = TAGS then
    clear_stage(a1);
  else
    in_fabric[ack_tag] := false;
    a1.valid := true;
    a1.tag := ack_tag;
    a1.code := ack_code;
  end;
end;
end;

-- fence request for an idle region
ruleset r: region_t do
rule "fence request"
  !pending[r]
==>
begin
  pending[r] := true;
end;
end;

-- last walk of the region done
ruleset r: region_t do
rule "walks done"
  pending[r] & !walks_done[r]
==>
begin
  walks_done[r] := true;
end;
end;

-- re-issue of a refused tag
ruleset t: tag_t do
rule "re-issue"
  waiting[t]
==>
begin
  waiting[t] := false;
  in_fabric[t] := true;
end;
end;

ruleset r: region_t do
  invariant "count equals busy tags of the region"
    count[r] = busy_of(r);

  invariant "released region has no busy tag"
    (done_valid & done_region = r) -> busy_of(r) = 0;

  liveness "pending fence can be released"
    !pending[r];
end;
