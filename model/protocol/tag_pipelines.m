-- Tag row pipelines of one set

const
  WAY_COUNT: 2;
  LINE_COUNT: 2;
  GRANULE_COUNT: 1;
  MSHR_COUNT: 2;

  -- drain boost after this many lost cycles (16 in the RTL)
  DRAIN_BOOST: 2;

  -- a load that has lost this many times reads ahead of new row RMWs
  LOAD_BOOST: 3;

  -- A drain keeps the row from its tag read through its data and row writes.
  DRAIN_HOLD: true;

  -- An invalidation waits until the load or drain woken by an install has compared.
  INSTALL_PROTECT: true;

type
  Way: 0..WAY_COUNT-1;
  Line: 0..LINE_COUNT-1;
  Granule: 0..GRANULE_COUNT-1;
  GranuleCount: 0..GRANULE_COUNT;
  MshrId: 0..MSHR_COUNT-1;
  Version: 0..1;
  Stall: 0..LOAD_BOOST;

  CacheState: enum {I, S, E, M};
  ReqKind: enum {GET_S, GET_M};
  LockOwner: enum {FREE, DRAIN, CLAIM, INSTALL, INVALIDATION};
  LoadStage: enum {LOAD_IDLE, LOAD_LS3, LOAD_LS4, LOAD_WAIT};
  DrainStage: enum {DRAIN_IDLE, DRAIN_READ, DRAIN_CHECK, DRAIN_DATA, DRAIN_ROW, DRAIN_WAIT};
  MshrStage: enum {MSHR_FREE, CLAIM_READ, CLAIM_WRITE, VICTIM_READ, BEAT_WRITE,
                   INSTALL_READ, INSTALL_WRITE, MSHR_DONE};
  InvStage: enum {INV_IDLE, INV_READ, INV_CHECK, INV_DATA, INV_WRITE};
  Phase: enum {PHASE_FABRIC, PHASE_CORE};

  TagEntry: record
    state: CacheState;
    line: Line;
  end;

  DataCell: record
    line: Line;
    version: Version;
  end;

  Load: record
    stage: LoadStage;
    line: Line;
    granule: Granule;
    hit: boolean;
    way: Way;
    mshr: MshrId;
    lost: Stall;
  end;

  Drain: record
    stage: DrainStage;
    line: Line;
    granule: Granule;
    way: Way;
    mshr: MshrId;
    lost: Stall;
  end;

  Mshr: record
    stage: MshrStage;
    kind: ReqKind;
    line: Line;
    way: Way;
    dirty_victim: boolean;
    victim: Line;
    victim_reads: GranuleCount;
    beats_arrived: GranuleCount;
    beats_written: GranuleCount;
    granted: CacheState;
  end;

  Invalidation: record
    stage: InvStage;
    line: Line;
    way: Way;
    data_reads: GranuleCount;
  end;

var
  tags: array [Way] of TagEntry;
  reserved: array [Way] of boolean;
  cells: array [Way] of array [Granule] of DataCell;
  lock: LockOwner;
  protect: array [Line] of boolean;

  load: Load;
  drain: Drain;
  mshrs: array [MshrId] of Mshr;
  inv: Invalidation;

  -- reference values
  memory: array [Line] of array [Granule] of Version;
  l2_data: array [Line] of array [Granule] of Version;

  -- this cycle's inputs
  phase: Phase;
  other_loads: boolean;
  victim_choice: Way;

-- Queries

function hit_way_exists(line: Line): boolean;
begin
  for w: Way do
    if tags[w].state != I & tags[w].line = line then
      return true;
    end;
  end;
  return false;
end;

function hit_way(line: Line): Way;
begin
  for w: Way do
    if tags[w].state != I & tags[w].line = line then
      return w;
    end;
  end;
  error "hit_way called on a miss";
end;

function mshr_exists(line: Line): boolean;
begin
  for m: MshrId do
    if mshrs[m].stage != MSHR_FREE & mshrs[m].line = line then
      return true;
    end;
  end;
  return false;
end;

function mshr_of(line: Line): MshrId;
begin
  for m: MshrId do
    if mshrs[m].stage != MSHR_FREE & mshrs[m].line = line then
      return m;
    end;
  end;
  error "mshr_of called without an MSHR";
end;

function free_mshr_exists(): boolean;
begin
  for m: MshrId do
    if mshrs[m].stage = MSHR_FREE then
      return true;
    end;
  end;
  return false;
end;

function free_mshr(): MshrId;
begin
  for m: MshrId do
    if mshrs[m].stage = MSHR_FREE then
      return m;
    end;
  end;
  error "no free MSHR";
end;

-- A fill is unfinished from its first beat until its install.
function fill_open(line: Line): boolean;
begin
  for m: MshrId do
    if mshrs[m].stage != MSHR_FREE & mshrs[m].line = line
       & mshrs[m].beats_arrived > 0 & mshrs[m].stage != MSHR_DONE then
      return true;
    end;
  end;
  return false;
end;

function victim_pending(line: Line): boolean;
begin
  for m: MshrId do
    if mshrs[m].stage != MSHR_FREE & mshrs[m].dirty_victim
       & mshrs[m].victim = line then
      return true;
    end;
  end;
  return inv.stage != INV_IDLE & inv.line = line;
end;

function claimable(w: Way): boolean;
begin
  return !reserved[w] & !(tags[w].state != I & protect[tags[w].line]);
end;

function claim_ready(line: Line): boolean;
begin
  if hit_way_exists(line) then
    return true;
  end;
  return exists w: Way do claimable(w) end;
end;

function row_write_due(): boolean;
begin
  if drain.stage = DRAIN_ROW | inv.stage = INV_WRITE then
    return true;
  end;
  for m: MshrId do
    if mshrs[m].stage = CLAIM_WRITE | mshrs[m].stage = INSTALL_WRITE then
      return true;
    end;
  end;
  return false;
end;

-- Clear agents

procedure clear_load();
begin
  load.stage := LOAD_IDLE;
  undefine load.line;
  undefine load.granule;
  undefine load.hit;
  undefine load.way;
  undefine load.mshr;
  load.lost := 0;
end;

procedure clear_drain();
begin
  drain.stage := DRAIN_IDLE;
  undefine drain.line;
  undefine drain.granule;
  undefine drain.way;
  undefine drain.mshr;
  drain.lost := 0;
end;

procedure clear_mshr(m: MshrId);
begin
  mshrs[m].stage := MSHR_FREE;
  undefine mshrs[m].kind;
  undefine mshrs[m].line;
  undefine mshrs[m].way;
  undefine mshrs[m].dirty_victim;
  undefine mshrs[m].victim;
  undefine mshrs[m].victim_reads;
  undefine mshrs[m].beats_arrived;
  undefine mshrs[m].beats_written;
  undefine mshrs[m].granted;
end;

procedure clear_inv();
begin
  inv.stage := INV_IDLE;
  undefine inv.line;
  undefine inv.way;
  undefine inv.data_reads;
end;

procedure allocate_mshr(kind: ReqKind; line: Line);
var m: MshrId;
begin
  m := free_mshr();
  mshrs[m].stage := CLAIM_READ;
  mshrs[m].kind := kind;
  mshrs[m].line := line;
  mshrs[m].dirty_victim := false;
  mshrs[m].beats_arrived := 0;
  mshrs[m].beats_written := 0;
end;

procedure count_loss(var lost: Stall; limit: Stall);
begin
  if lost < limit then
    lost := lost + 1;
  end;
end;

startstate
begin
  for w: Way do
    tags[w].state := I;
    undefine tags[w].line;
    reserved[w] := false;
    undefine cells[w];
  end;
  lock := FREE;
  for x: Line do
    protect[x] := false;
    for g: Granule do
      memory[x][g] := 0;
      l2_data[x][g] := 0;
    end;
  end;
  clear_load();
  clear_drain();
  for m: MshrId do
    clear_mshr(m);
  end;
  clear_inv();
  phase := PHASE_FABRIC;
  other_loads := false;
  undefine victim_choice;
end;

------------------------------------------------------------------------
-- One clock cycle
------------------------------------------------------------------------

procedure clock();
var tag_busy: boolean;
var row_written: boolean;
var bank_busy: array [Granule] of boolean;
var boosted: boolean;
var x: Line;
var g: Granule;
var w: Way;
var m: MshrId;
var wake: array [MshrId] of boolean;
var load_in_ls4: boolean;
begin
  for k: MshrId do
    wake[k] := false;
  end;
  for k: Granule do
    bank_busy[k] := false;
  end;
  load_in_ls4 := false;

  -- Release MSHRs that pulsed mshr_done last cycle
  for k: MshrId do
    if mshrs[k].stage = MSHR_DONE then
      wake[k] := true;
      clear_mshr(k);
    end;
  end;

  -- Tag bank: a write in flight goes first
  row_written := row_write_due();
  tag_busy := row_written;

  -- Install write
  for k: MshrId do
    if mshrs[k].stage = INSTALL_WRITE then
      w := mshrs[k].way;
      tags[w].state := mshrs[k].granted;
      tags[w].line := mshrs[k].line;
      reserved[w] := false;
      lock := FREE;
      protect[mshrs[k].line] := INSTALL_PROTECT
        & ((load.stage = LOAD_WAIT & load.mshr = k) | (drain.stage = DRAIN_WAIT & drain.mshr = k));
      mshrs[k].stage := MSHR_DONE;
    end;
  end;

  -- Claim write: an S copy of the line itself is the victim, else the chosen way
  for k: MshrId do
    if mshrs[k].stage = CLAIM_WRITE then
      x := mshrs[k].line;
      if hit_way_exists(x) then
        w := hit_way(x);
        assert tags[w].state = S "claim finds the missing line valid above S";
      else
        w := victim_choice;
        if !claimable(w) then
          w := 1 - w;
        end;
      end;
      assert !reserved[w] "claim of a reserved way";
      mshrs[k].way := w;
      if tags[w].state = M then
        mshrs[k].dirty_victim := true;
        mshrs[k].victim := tags[w].line;
        mshrs[k].victim_reads := 0;
        mshrs[k].stage := VICTIM_READ;
      else
        mshrs[k].stage := BEAT_WRITE;
      end;
      tags[w].state := I;
      undefine tags[w].line;
      reserved[w] := true;
      lock := FREE;
    end;
  end;

  -- Invalidation write
  if inv.stage = INV_WRITE then
    w := inv.way;
    tags[w].state := I;
    undefine tags[w].line;
    lock := FREE;
    clear_inv();
  end;

  -- Drain row write (E to M)
  if drain.stage = DRAIN_ROW then
    tags[drain.way].state := M;
    lock := FREE;
    clear_drain();
  end;

  -- Invalidation compare, one cycle after its read
  if inv.stage = INV_CHECK then
    if hit_way_exists(inv.line) then
      w := hit_way(inv.line);
      assert !reserved[w] "invalidation hits a claimed way";
      inv.way := w;
      if tags[w].state = M then
        inv.stage := INV_DATA;
        inv.data_reads := 0;
      elsif !tag_busy then
        tags[w].state := I;
        undefine tags[w].line;
        tag_busy := true;
        row_written := true;
        lock := FREE;
        clear_inv();
      else
        inv.stage := INV_WRITE;
      end;
    else
      lock := FREE;
      clear_inv();
    end;
  end;

  -- Drain compare, one cycle after its read
  if drain.stage = DRAIN_CHECK then
    x := drain.line;
    protect[x] := false;
    if hit_way_exists(x) & tags[hit_way(x)].state != S then
      w := hit_way(x);
      assert !reserved[w] "drain hits a claimed way";
      drain.way := w;
      drain.stage := DRAIN_DATA;
      if !DRAIN_HOLD then
        lock := FREE;
      end;
    else
      lock := FREE;
      if mshr_exists(x) then
        drain.mshr := mshr_of(x);
        drain.stage := DRAIN_WAIT;
      elsif free_mshr_exists() then
        allocate_mshr(GET_M, x);
        drain.mshr := mshr_of(x);
        drain.stage := DRAIN_WAIT;
      else
        drain.stage := DRAIN_READ;
      end;
    end;
  end;

  -- Old replayed load reads ahead of new row RMWs
  if !tag_busy & load.stage = LOAD_LS3 & load.lost >= LOAD_BOOST then
    tag_busy := true;
    load.hit := hit_way_exists(load.line);
    if load.hit then
      load.way := hit_way(load.line);
    end;
    load.stage := LOAD_LS4;
    load_in_ls4 := true;
  end;

  -- Row read-modify-write starts: install, claim, old drain, invalidation
  if !tag_busy & lock = FREE then
    for k: MshrId do
      if !tag_busy & mshrs[k].stage = INSTALL_READ then
        lock := INSTALL;
        tag_busy := true;
        mshrs[k].stage := INSTALL_WRITE;
      end;
    end;
    for k: MshrId do
      if !tag_busy & mshrs[k].stage = CLAIM_READ & claim_ready(mshrs[k].line) then
        lock := CLAIM;
        tag_busy := true;
        mshrs[k].stage := CLAIM_WRITE;
      end;
    end;

    -- An old drain goes ahead of invalidations, which can arrive back to back.
    boosted := drain.lost >= DRAIN_BOOST;
    if !tag_busy & drain.stage = DRAIN_READ & boosted then
      lock := DRAIN;
      tag_busy := true;
      drain.stage := DRAIN_CHECK;
      drain.lost := 0;
    end;

    if !tag_busy & inv.stage = INV_READ & !protect[inv.line] then
      lock := INVALIDATION;
      tag_busy := true;
      inv.stage := INV_CHECK;
    end;
  end;

  -- Data banks: refill beats, victim reads, invalidation reads, held drain
  for k: MshrId do
    if mshrs[k].stage = BEAT_WRITE & mshrs[k].beats_written < mshrs[k].beats_arrived then
      g := mshrs[k].beats_written;
      if !bank_busy[g] then
        bank_busy[g] := true;
        w := mshrs[k].way;
        assert reserved[w] & tags[w].state = I "refill beat into a way that is not claimed";
        cells[w][g].line := mshrs[k].line;
        cells[w][g].version := l2_data[mshrs[k].line][g];
        mshrs[k].beats_written := mshrs[k].beats_written + 1;
        if mshrs[k].beats_written = GRANULE_COUNT then
          mshrs[k].stage := INSTALL_READ;
        end;
      end;
    end;
  end;
  for k: MshrId do
    if mshrs[k].stage = VICTIM_READ then
      g := mshrs[k].victim_reads;
      if !bank_busy[g] then
        bank_busy[g] := true;
        w := mshrs[k].way;
        x := mshrs[k].victim;
        assert cells[w][g].line = x & cells[w][g].version = memory[x][g]
          "dirty victim read returns foreign or old data";
        l2_data[x][g] := cells[w][g].version;
        mshrs[k].victim_reads := mshrs[k].victim_reads + 1;
        if mshrs[k].victim_reads = GRANULE_COUNT then
          mshrs[k].dirty_victim := false;
          undefine mshrs[k].victim;
          undefine mshrs[k].victim_reads;
          mshrs[k].stage := BEAT_WRITE;
        end;
      end;
    end;
  end;
  if inv.stage = INV_DATA then
    g := inv.data_reads;
    if !bank_busy[g] then
      bank_busy[g] := true;
      w := inv.way;
      x := inv.line;
      assert cells[w][g].line = x & cells[w][g].version = memory[x][g]
        "invalidation reads foreign or old data";
      l2_data[x][g] := cells[w][g].version;
      inv.data_reads := inv.data_reads + 1;
      if inv.data_reads = GRANULE_COUNT then
        inv.stage := INV_WRITE;
      end;
    end;
  end;
  if drain.stage = DRAIN_DATA then
    g := drain.granule;
    if !bank_busy[g] then
      bank_busy[g] := true;
      w := drain.way;
      x := drain.line;
      assert (tags[w].state = E | tags[w].state = M) & tags[w].line = x & !reserved[w]
        "drain writes a way that no longer holds its line";
      memory[x][g] := 1 - memory[x][g];
      cells[w][g].line := x;
      cells[w][g].version := memory[x][g];
      drain.lost := 0;
      if tags[w].state = E then
        drain.stage := DRAIN_ROW;
      else
        if DRAIN_HOLD then
          lock := FREE;
        end;
        clear_drain();
      end;
    end;
  end;

  -- Load in LS4: compare against the row read in LS3
  if load.stage = LOAD_LS4 & !load_in_ls4 then
    load_in_ls4 := true;
    x := load.line;
    g := load.granule;
    protect[x] := false;
    if row_written then
      count_loss(load.lost, LOAD_BOOST);
      load.stage := LOAD_LS3;
    elsif load.hit then
      w := load.way;
      if !bank_busy[g] then
        bank_busy[g] := true;
        assert !reserved[w] "load hits a claimed way";
        assert tags[w].state != I & tags[w].line = x "load hits a stale row";
        assert cells[w][g].line = x "load returns another line's data";
        assert cells[w][g].version = memory[x][g] "load returns old data";
        clear_load();
      else
        count_loss(load.lost, LOAD_BOOST);
        load.stage := LOAD_LS3;
      end;
    elsif mshr_exists(x) then
      count_loss(load.lost, LOAD_BOOST);
      load.mshr := mshr_of(x);
      load.stage := LOAD_WAIT;
      undefine load.hit;
      undefine load.way;
    elsif free_mshr_exists() then
      count_loss(load.lost, LOAD_BOOST);
      allocate_mshr(GET_S, x);
      load.mshr := mshr_of(x);
      load.stage := LOAD_WAIT;
      undefine load.hit;
      undefine load.way;
    else
      count_loss(load.lost, LOAD_BOOST);
      load.stage := LOAD_LS3;
    end;
  end;

  -- Load in LS3: tag read
  if !load_in_ls4 & load.stage = LOAD_LS3 then
    if !tag_busy then
      tag_busy := true;
      load.hit := hit_way_exists(load.line);
      if load.hit then
        load.way := hit_way(load.line);
      end;
      load.stage := LOAD_LS4;
    else
      count_loss(load.lost, LOAD_BOOST);
    end;
  end;
  if other_loads & !tag_busy then
    tag_busy := true;
  end;

  -- Unboosted drain takes a free tag cycle
  if !tag_busy & lock = FREE & drain.stage = DRAIN_READ then
    lock := DRAIN;
    tag_busy := true;
    drain.stage := DRAIN_CHECK;
    drain.lost := 0;
  end;

  -- Count losses of agents that wanted a bank
  if drain.stage = DRAIN_READ | drain.stage = DRAIN_DATA then
    count_loss(drain.lost, DRAIN_BOOST);
  end;
  -- Wake waiters on mshr_done
  if load.stage = LOAD_WAIT then
    if wake[load.mshr] then
      load.stage := LOAD_LS3;
      undefine load.mshr;
    end;
  end;
  if drain.stage = DRAIN_WAIT then
    if wake[drain.mshr] then
      drain.stage := DRAIN_READ;
      undefine drain.mshr;
    end;
  end;
end;

------------------------------------------------------------------------
-- Inputs of one cycle
------------------------------------------------------------------------

-- Loads that the model does not follow, the victim choice,
-- invalidation arrival and refill beats (beat 1 grants E or M, beat 2 grants S)
ruleset tag_use: boolean; victim: Way;
        inv_line: 0..LINE_COUNT; beat0: 0..2; beat1: 0..2 do
  rule "fabric and l2 inputs"
    phase = PHASE_FABRIC
    & (!tag_use | (drain.stage = DRAIN_READ & drain.lost < DRAIN_BOOST))
    & (victim = 0 | exists k: MshrId do mshrs[k].stage = CLAIM_WRITE end)
    & (inv_line = LINE_COUNT | (inv.stage = INV_IDLE & !fill_open(inv_line)))
    & (beat0 = 0 | (mshrs[0].stage != MSHR_FREE & mshrs[0].beats_arrived < GRANULE_COUNT
                    & (beat0 = 1 | mshrs[0].kind = GET_S)
                    & (beat0 = 1 | mshrs[0].beats_arrived = 0)))
    & (beat1 = 0 | (mshrs[1].stage != MSHR_FREE & mshrs[1].beats_arrived < GRANULE_COUNT
                    & (beat1 = 1 | mshrs[1].kind = GET_S)
                    & (beat1 = 1 | mshrs[1].beats_arrived = 0)))
  ==>
  begin
    other_loads := tag_use;
    victim_choice := victim;
    if inv_line != LINE_COUNT then
      inv.stage := INV_READ;
      inv.line := inv_line;
    end;
    if beat0 != 0 then
      if mshrs[0].beats_arrived = 0 then
        if mshrs[0].kind = GET_M then
          mshrs[0].granted := M;
        elsif beat0 = 1 then
          mshrs[0].granted := E;
        else
          mshrs[0].granted := S;
        end;
      end;
      mshrs[0].beats_arrived := mshrs[0].beats_arrived + 1;
    end;
    if beat1 != 0 then
      if mshrs[1].beats_arrived = 0 then
        if mshrs[1].kind = GET_M then
          mshrs[1].granted := M;
        elsif beat1 = 1 then
          mshrs[1].granted := E;
        else
          mshrs[1].granted := S;
        end;
      end;
      mshrs[1].beats_arrived := mshrs[1].beats_arrived + 1;
    end;
    phase := PHASE_CORE;
  end;
end;

-- New load and newly retired store, then the clock edge
ruleset load_issue: 0..LINE_COUNT; load_granule: Granule;
        store_line: 0..LINE_COUNT; store_granule: Granule do
  rule "core inputs and clock"
    phase = PHASE_CORE
    & (load_issue = LINE_COUNT -> load_granule = 0)
    & (load_issue != LINE_COUNT -> load.stage = LOAD_IDLE)
    & (store_line = LINE_COUNT -> store_granule = 0)
    & (store_line != LINE_COUNT -> drain.stage = DRAIN_IDLE)
  ==>
  begin
    clock();
    if load_issue != LINE_COUNT then
      load.stage := LOAD_LS3;
      load.line := load_issue;
      load.granule := load_granule;
      load.lost := 0;
    end;
    if store_line != LINE_COUNT then
      drain.stage := DRAIN_READ;
      drain.line := store_line;
      drain.granule := store_granule;
      drain.lost := 0;
    end;
    other_loads := false;
    undefine victim_choice;
    phase := PHASE_FABRIC;
  end;
end;

------------------------------------------------------------------------
-- Properties
------------------------------------------------------------------------

invariant "a valid way holds its line's current data"
  forall w: Way do
    tags[w].state != I ->
      forall g: Granule do
        cells[w][g].line = tags[w].line & cells[w][g].version = memory[tags[w].line][g]
      end
  end;

invariant "the L2 holds every line that has no dirty copy"
  forall x: Line do
    (!victim_pending(x) & !(drain.stage = DRAIN_ROW & drain.line = x)
     & !(exists w: Way do tags[w].state = M & tags[w].line = x end))
    -> forall g: Granule do l2_data[x][g] = memory[x][g] end
  end;

invariant "a line is in at most one way"
  forall w: Way do
    tags[w].state != I -> tags[1 - w].state = I | tags[1 - w].line != tags[w].line
  end;

invariant "a claimed way is invalid"
  forall w: Way do
    reserved[w] -> tags[w].state = I
  end;

-- From every state the load, the drain, both refills and the invalidation can all finish.
liveness "every agent can finish"
  load.stage = LOAD_IDLE & drain.stage = DRAIN_IDLE & inv.stage = INV_IDLE
  & forall k: MshrId do mshrs[k].stage = MSHR_FREE end;
