-- Stash protocol model

-- make model also runs a second size with 2 tags, 2 lines per walk,
-- 2 credits, 2 re-issue slots and 1 re-issue before abandon.
const
  SLICES: 2;
  REGIONS: 2;
  LINES: 1;
  TAGS: 3;
  CREDITS: 1;
  REISSUE_SLOTS: 1;
  RETRIES: 3;
  FENCE_DEPTH: 2;

  -- Set to stop grants to every slice while any refused tag waits, as
  -- the interface first stated it.
  GRANT_STOP_ALL: false;

  -- Set to return a credit at grant, the DR-3 design.
  DR3_VARIANT: false;

  -- Set to end the quarantine with old commands still in the fabric,
  -- the DR-4 design.
  DR4_VARIANT: false;

type
  slice_t: 0..SLICES-1;
  region_t: 0..REGIONS-1;
  line_t: 0..SLICES*REGIONS*LINES-1;
  position_t: 0..LINES;
  tag_t: scalarset(TAGS);
  count_t: 0..TAGS;
  retry_t: 0..RETRIES;
  credit_t: 0..CREDITS;
  slot_t: 0..REISSUE_SLOTS;
  request_t: 0..FENCE_DEPTH;

  command_t: record
    tag: tag_t;
    line: line_t;
  end;

  -- one flush command held by the fabric for each tag at most
  fabric_entry_t: record
    valid: boolean;
    line: line_t;
    old: boolean;
  end;

  slice_state_t: record
    -- top's request queue for the slice, oldest first
    queued: credit_t;
    queue: array [0..CREDITS-1] of line_t;

    -- command buffer: granted commands and re-issues
    commands: credit_t;
    command: array [0..CREDITS-1] of command_t;
    reissues: slot_t;
    reissue: array [0..REISSUE_SLOTS-1] of command_t;

    -- walker
    start: array [region_t] of boolean;
    walking: boolean;
    region: region_t;
    position: position_t;
  end;

var
  -- top: tags, tracker and re-issue state
  busy: array [tag_t] of boolean;
  retry: array [tag_t] of retry_t;
  tracker: array [tag_t] of line_t;
  waiting: array [tag_t] of boolean;
  reissue_credits: array [slice_t] of slot_t;
  quarantine: boolean;

  -- top: fence control
  fence_valid: boolean;
  fence_region: region_t;
  pending: array [region_t] of boolean;
  walk_done: array [region_t] of array [slice_t] of boolean;
  count: array [region_t] of count_t;
  done_valid: boolean;
  done_region: region_t;

  -- slices
  slice: array [slice_t] of slice_state_t;

  -- fabric
  fabric: array [tag_t] of fabric_entry_t;

  -- ghost: requests without a completion, lines with an injection
  -- that is neither stashed nor abandoned, resets left
  requests: array [region_t] of request_t;
  owed: array [line_t] of boolean;
  resets_left: 0..1;

function line_slice(l: line_t): slice_t;
begin
  return l / (REGIONS * LINES);
end;

function line_region(l: line_t): region_t;
begin
  return (l / LINES) % REGIONS;
end;

function line_of(s: slice_t; r: region_t; p: position_t): line_t;
begin
  return (s * REGIONS + r) * LINES + p;
end;

function credits(s: slice_t): credit_t;
begin
  if DR3_VARIANT then
    return CREDITS - slice[s].queued;
  end;
  return CREDITS - slice[s].queued - slice[s].commands;
end;

function grant_stopped(s: slice_t): boolean;
begin
  return exists t: tag_t do
    waiting[t] & (GRANT_STOP_ALL | line_slice(tracker[t]) = s)
  end;
end;

function free_tag_exists(): boolean;
begin
  return exists t: tag_t do !busy[t] end;
end;

function busy_of(r: region_t): count_t;
var n: count_t;
begin
  n := 0;
  for t: tag_t do
    if busy[t] & line_region(tracker[t]) = r then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure free_tag(t: tag_t);
var r: region_t;
begin
  r := line_region(tracker[t]);
  assert count[r] > 0 "count falls below zero";
  count[r] := count[r] - 1;
  owed[tracker[t]] := false;
  busy[t] := false;
  retry[t] := 0;
  undefine tracker[t];
end;

procedure clear_slice(s: slice_t);
begin
  undefine slice[s];
  slice[s].queued := 0;
  slice[s].commands := 0;
  slice[s].reissues := 0;
  for r: region_t do
    slice[s].start[r] := false;
  end;
  slice[s].walking := false;
  slice[s].position := 0;
end;

-- Clear everything that the core reset clears. The fabric keeps its
-- commands, and the caller marks them old.
procedure core_reset();
begin
  for t: tag_t do
    busy[t] := false;
    retry[t] := 0;
    undefine tracker[t];
    waiting[t] := false;
  end;
  for s: slice_t do
    reissue_credits[s] := REISSUE_SLOTS;
    clear_slice(s);
  end;
  fence_valid := false;
  undefine fence_region;
  for r: region_t do
    pending[r] := false;
    count[r] := 0;
    requests[r] := 0;
    for s: slice_t do
      walk_done[r][s] := false;
    end;
  end;
  done_valid := false;
  undefine done_region;
  for l: line_t do
    owed[l] := false;
  end;
end;

startstate "power-up"
begin
  core_reset();
  for t: tag_t do
    undefine fabric[t];
    fabric[t].valid := false;
  end;
  quarantine := false;
  resets_left := 1;
end;

-- fence request into the port register
ruleset r: region_t do
rule "fence request"
  !fence_valid & requests[r] < FENCE_DEPTH
==>
begin
  fence_valid := true;
  fence_region := r;
  requests[r] := requests[r] + 1;
end;
end;

-- start the walks of a region that has no fence pending
rule "fence accept"
  fence_valid & !pending[fence_region]
==>
var r: region_t;
begin
  r := fence_region;
  pending[r] := true;
  for s: slice_t do
    walk_done[r][s] := false;
    assert !slice[s].start[r] & !(slice[s].walking & slice[s].region = r)
      "second walk start for a region";
    slice[s].start[r] := true;
  end;
  fence_valid := false;
  undefine fence_region;
end;

-- walker takes the lowest region whose start is pending
ruleset s: slice_t; r: region_t do
rule "walk start"
  !slice[s].walking & slice[s].start[r]
  & !(exists q: region_t do q < r & slice[s].start[q] end)
==>
begin
  slice[s].start[r] := false;
  slice[s].walking := true;
  slice[s].region := r;
  slice[s].position := 0;
end;
end;

-- Walker offers a line under a credit, or skips it. Whether a line is
-- dirty is chosen here, since the bitmap model covers the sets.
ruleset s: slice_t; dirty: boolean do
rule "walk step"
  slice[s].walking & slice[s].position < LINES
  & (!dirty | credits(s) > 0)
==>
var l: line_t;
begin
  l := line_of(s, slice[s].region, slice[s].position);
  if dirty then
    assert !owed[l] "line in flight twice";
    owed[l] := true;
    slice[s].queue[slice[s].queued] := l;
    slice[s].queued := slice[s].queued + 1;
  end;
  slice[s].position := slice[s].position + 1;
end;
end;

-- walk done once every candidate has been granted
ruleset s: slice_t do
rule "walk done"
  slice[s].walking & slice[s].position = LINES & slice[s].queued = 0
==>
var r: region_t;
begin
  r := slice[s].region;
  if !pending[r] | walk_done[r][s] then
    error "walk done for a region without a pending fence";
  end;
  walk_done[r][s] := true;
  slice[s].walking := false;
  undefine slice[s].region;
  slice[s].position := 0;
end;
end;

-- grant of the slice's oldest candidate
ruleset s: slice_t; t: tag_t do
rule "grant"
  !quarantine & !grant_stopped(s) & slice[s].queued > 0 & !busy[t]
==>
var l: line_t;
begin
  l := slice[s].queue[0];
  assert pending[line_region(l)] "grant for a region without a pending fence";
  busy[t] := true;
  retry[t] := 0;
  tracker[t] := l;
  count[line_region(l)] := count[line_region(l)] + 1;

  -- pop the request queue
  for i: 0..CREDITS-1 do
    if i + 1 < slice[s].queued then
      slice[s].queue[i] := slice[s].queue[i + 1];
    end;
  end;
  slice[s].queued := slice[s].queued - 1;
  undefine slice[s].queue[slice[s].queued];

  -- gnt_* gives the slice its tag
  if slice[s].commands = CREDITS then
    error "command buffer overflows";
  end;
  slice[s].command[slice[s].commands].tag := t;
  slice[s].command[slice[s].commands].line := l;
  slice[s].commands := slice[s].commands + 1;
end;
end;

-- re-issue of a refused tag to its slice, ahead of grants
ruleset t: tag_t do
rule "re-issue"
  waiting[t] & reissue_credits[line_slice(tracker[t])] > 0
==>
var s: slice_t;
begin
  s := line_slice(tracker[t]);
  assert busy[t] "re-issue of a free tag";
  waiting[t] := false;
  reissue_credits[s] := reissue_credits[s] - 1;
  if slice[s].reissues = REISSUE_SLOTS then
    error "re-issue with no free slot";
  end;
  slice[s].reissue[slice[s].reissues].tag := t;
  slice[s].reissue[slice[s].reissues].line := tracker[t];
  slice[s].reissues := slice[s].reissues + 1;
end;
end;

-- L2 flush port takes the oldest re-issue, else the oldest command
ruleset s: slice_t do
rule "flush"
  slice[s].reissues > 0 | slice[s].commands > 0
==>
var c: command_t;
begin
  if slice[s].reissues > 0 then
    c := slice[s].reissue[0];
    for i: 0..REISSUE_SLOTS-1 do
      if i + 1 < slice[s].reissues then
        slice[s].reissue[i] := slice[s].reissue[i + 1];
      end;
    end;
    slice[s].reissues := slice[s].reissues - 1;
    undefine slice[s].reissue[slice[s].reissues];
    reissue_credits[s] := reissue_credits[s] + 1;
  else
    c := slice[s].command[0];
    for i: 0..CREDITS-1 do
      if i + 1 < slice[s].commands then
        slice[s].command[i] := slice[s].command[i + 1];
      end;
    end;
    slice[s].commands := slice[s].commands - 1;
    undefine slice[s].command[slice[s].commands];
  end;
  if fabric[c.tag].valid then
    error "two flush commands in flight with one tag";
  end;
  if !busy[c.tag] | tracker[c.tag] != c.line then
    error "flush command does not match the line granted to its tag";
  end;
  fabric[c.tag].valid := true;
  fabric[c.tag].line := c.line;
  fabric[c.tag].old := false;
end;
end;

-- fabric answers one command, in any order
ruleset t: tag_t; stashed: boolean do
rule "acknowledgment"
  fabric[t].valid
==>
var l: line_t;
begin
  l := fabric[t].line;
  if quarantine then
    -- dropped and counted
  elsif fabric[t].old then
    error "acknowledgment from before the reset taken after the quarantine";
  elsif !busy[t] then
    error "acknowledgment for a free tag";
  elsif tracker[t] != l then
    error "acknowledgment for a tag that now holds another line";
  elsif stashed then
    free_tag(t);
  elsif retry[t] < RETRIES then
    retry[t] := retry[t] + 1;
    waiting[t] := true;
  else
    free_tag(t);
  end;
  undefine fabric[t];
  fabric[t].valid := false;
end;
end;

-- release a region
ruleset r: region_t do
rule "release"
  pending[r] & count[r] = 0 & !done_valid
  & (forall s: slice_t do walk_done[r][s] end)
==>
begin
  for l: line_t do
    if line_region(l) = r & owed[l] then
      error "release with an injection of the region not stashed or abandoned";
    end;
  end;
  assert busy_of(r) = 0 "release with a busy tag of the region";
  done_valid := true;
  done_region := r;
end;
end;

-- requester takes fence_done
rule "fence done"
  done_valid
==>
var r: region_t;
begin
  r := done_region;
  if requests[r] = 0 then
    error "completion without a request";
  end;
  requests[r] := requests[r] - 1;
  pending[r] := false;
  for s: slice_t do
    walk_done[r][s] := false;
  end;
  done_valid := false;
  undefine done_region;
end;

-- core reset at any point
rule "core reset"
  resets_left > 0
==>
begin
  core_reset();
  for t: tag_t do
    if fabric[t].valid then
      fabric[t].old := true;
    end;
  end;
  quarantine := true;
  resets_left := resets_left - 1;
end;

-- The timer ends the quarantine only after every command from before
-- the reset has been answered, which the fabric's latency limit gives.
rule "quarantine end"
  quarantine
  & (DR4_VARIANT | !(exists t: tag_t do fabric[t].valid & fabric[t].old end))
==>
begin
  quarantine := false;
end;

ruleset r: region_t do
  invariant "count equals busy tags of the region"
    count[r] = busy_of(r);

  liveness "every accepted fence request completes"
    requests[r] = 0;
end;

ruleset t: tag_t do
  invariant "busy tag owns its line"
    busy[t] -> owed[tracker[t]];

  invariant "waiting tag is busy"
    waiting[t] -> busy[t];
end;

ruleset l: line_t do
  invariant "line held by one tag at most"
    !(exists t: tag_t do exists u: tag_t do
        t != u & busy[t] & busy[u] & tracker[t] = l & tracker[u] = l
      end end);

  invariant "owed line has one injection or candidate"
    owed[l] ->
      ((exists t: tag_t do busy[t] & tracker[t] = l end)
       | (exists i: 0..CREDITS-1 do
            i < slice[line_slice(l)].queued & slice[line_slice(l)].queue[i] = l
          end));
end;

ruleset s: slice_t do
  invariant "grants to a slice wait on no flush port of another slice"
    (slice[s].queued > 0 & !quarantine & free_tag_exists()
     & (exists t: tag_t do
          waiting[t] & line_slice(tracker[t]) != s
          & reissue_credits[line_slice(tracker[t])] = 0
        end))
      -> !grant_stopped(s);

  invariant "re-issue credits match the slots in use"
    reissue_credits[s] + slice[s].reissues = REISSUE_SLOTS;
end;
