-- ---------------------------------------------------------------------------
-- pipeline.m : dispatch and return pipeline, cycle by cycle
-- ---------------------------------------------------------------------------

-- ---------------------------------------------------------------------------
-- Sizes and design switches
-- ---------------------------------------------------------------------------

const
  IO_COUNT        : 4;
  ITT_COUNT       : 2;
  REQUEST_COUNT   : 2;
  RETRY_LIMIT     : 1;
  TABLE_ENTRIES   : 2;

  -- Each switch selects the design's answer (true) or the behaviour
  -- without it (false), which must fail.
  FIX_FORWARD     : true;
  FIX_GRANT_COUNT : true;
  FIX_FREE_TABLE  : true;
  FIX_CONTEXT_B   : true;

type
  Io         : 0..IO_COUNT-1;
  Itt        : 0..ITT_COUNT-1;
  Target     : 0..1;
  Tag        : 0..1;
  Request    : 0..REQUEST_COUNT-1;
  Entry      : 0..TABLE_ENTRIES-1;
  Phase      : 0..3;
  IttCount   : 0..ITT_COUNT;
  RetryCount : 0..RETRY_LIMIT;
  TagMask    : array [Tag] of boolean;

  IoPhase : enum { IO_IDLE, IO_RETRY, IO_DISPATCH, IO_REQUEST, IO_GRANTED,
                   IO_ALLOCATED, IO_OUTSTANDING, IO_COMPLETING };

  IoState : record
    phase : IoPhase;
    retry : RetryCount;
    again : boolean;
    itt   : Itt;
    tag   : Tag;
  end;

  FreeEntry : record
    target : Target;
    mask   : TagMask;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  cycle        : Phase;
  io           : array [Io] of IoState;

  -- dispatch frame on the target attribute SRAM
  ncq_free     : array [Target] of TagMask;
  dispatch_io  : Io;
  dispatch_read: TagMask;
  drain        : FreeEntry;
  drain_read   : TagMask;
  written      : FreeEntry;
  table        : array [Entry] of FreeEntry;

  -- arbiter and tag allocator
  request      : array [Request] of Io;
  grant        : Io;
  itt_free     : array [Itt] of boolean;
  itt_count    : IttCount;

  -- context SRAMs and completion
  context_a    : array [Itt] of Io;
  context_b    : array [Itt] of Io;
  itt_pending  : array [Itt] of boolean;
  completion   : array [Io] of Io;
  read_b       : Io;

  -- holder of each NCQ tag, seen by the checker only
  tag_owner    : array [Target] of array [Tag] of Io;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

-- I/O 0 and 1 go to target 0, I/O 2 and 3 to target 1.
function target_of(i : Io) : Target;
begin
  if i >= 2 then return 1; endif;
  return 0;
end;

function table_has(t : Target; g : Tag) : boolean;
begin
  for e : Entry do
    if !isundefined(table[e].target) then
      if table[e].target = t & table[e].mask[g] then return true; endif;
    endif;
  endfor;
  return false;
end;

function drain_has(t : Target; g : Tag) : boolean;
begin
  if isundefined(drain.target) then return false; endif;
  return drain.target = t & drain.mask[g];
end;

procedure compact_table();
var k : 0..TABLE_ENTRIES;
    copy : array [Entry] of FreeEntry;
begin
  k := 0;
  for e : Entry do undefine copy[e]; endfor;
  for e : Entry do
    if !isundefined(table[e].target) then
      copy[k] := table[e];
      k := k + 1;
    endif;
  endfor;
  table := copy;
end;

-- Frees to one target merge into its entry. A single pending-free register
-- loses a free to a second target when it is already occupied.
procedure free_into_table(t : Target; g : Tag);
var placed : boolean;
begin
  placed := false;
  for e : Entry do
    if !placed & !isundefined(table[e].target) then
      if table[e].target = t then
        table[e].mask[g] := true;
        placed := true;
      endif;
    endif;
  endfor;
  for e : Entry do
    if !placed & isundefined(table[e].target) & (FIX_FREE_TABLE | e = 0) then
      table[e].target := t;
      for h : Tag do table[e].mask[h] := (h = g); endfor;
      placed := true;
    endif;
  endfor;
  if !placed & FIX_FREE_TABLE then
    error "pending-free table overflow";
  endif;
end;

function request_free() : boolean;
begin
  for r : Request do
    if isundefined(request[r]) then return true; endif;
  endfor;
  return false;
end;

function retry_waiting() : boolean;
begin
  for i : Io do
    if io[i].phase = IO_RETRY then return true; endif;
  endfor;
  return false;
end;

function free_itts() : IttCount;
var n : IttCount;
begin
  n := 0;
  for k : Itt do
    if itt_free[k] then n := n + 1; endif;
  endfor;
  return n;
end;

-- ---------------------------------------------------------------------------
-- One clock cycle
-- ---------------------------------------------------------------------------

-- The host offers its lowest idle I/O to target offer (2: none), done_k is a
-- matched response for I/O k, and again asks for a retry of I/O 0. Only
-- I/O 0 is ever retried, to keep the state count down.
ruleset offer : 0..2; done0 : boolean; done1 : boolean; done2 : boolean;
        done3 : boolean; again : boolean do
  rule "cycle"
    (offer = 2 | exists j : Io do target_of(j) = offer & io[j].phase = IO_IDLE endexists) &
    (!done0 | io[0].phase = IO_OUTSTANDING) &
    (!done1 | io[1].phase = IO_OUTSTANDING) &
    (!done2 | io[2].phase = IO_OUTSTANDING) &
    (!done3 | io[3].phase = IO_OUTSTANDING) &
    (!again | done0)
  ==>
  var done        : array [Io] of boolean;
      start_count : IttCount;
      start_free  : boolean;
      sender      : Io;
      i           : Io;
      k           : Itt;
      t           : Target;
      view        : TagMask;
      picked      : boolean;
      placed      : boolean;
      base        : TagMask;
  begin
    done[0] := done0;
    done[1] := done1;
    done[2] := done2;
    done[3] := done3;
    start_count := itt_count;
    start_free := free_itts() > 0;

    -- request sender: context write to an ITT whose old context is read
    undefine sender;
    for j : Io do
      if isundefined(sender) & io[j].phase = IO_ALLOCATED then
        if !itt_pending[io[j].itt] then
          sender := j;
        endif;
      endif;
    endfor;
    if !isundefined(sender) then
      context_a[io[sender].itt] := sender;
      context_b[io[sender].itt] := sender;
      io[sender].phase := IO_OUTSTANDING;
    else
      -- completion: context A, then context B of a retried I/O
      if !isundefined(read_b) then
        i := read_b;
        if context_b[io[i].itt] != i then
          error "retried I/O reads the context B of another I/O";
        endif;
        itt_pending[io[i].itt] := false;
        undefine io[i].itt;
        io[i].phase := IO_RETRY;
        undefine read_b;
      elsif !isundefined(completion[0]) then
        i := completion[0];
        for c : 0..IO_COUNT-2 do
          if isundefined(completion[c+1]) then
            undefine completion[c];
          else
            completion[c] := completion[c+1];
          endif;
        endfor;
        undefine completion[IO_COUNT-1];
        if context_a[io[i].itt] != i then
          error "completion reads the context A of another I/O";
        endif;
        if io[i].again then
          io[i].again := false;
          io[i].retry := io[i].retry + 1;
          read_b := i;
          if !FIX_CONTEXT_B then
            itt_pending[io[i].itt] := false;
          endif;
        else
          itt_pending[io[i].itt] := false;
          undefine io[i].itt;
          io[i].retry := 0;
          io[i].phase := IO_IDLE;
        endif;
      endif;
    endif;

    -- allocator: the cycle after the grant
    if !isundefined(grant) then
      picked := false;
      for j : Itt do
        if !picked & itt_free[j] then
          k := j;
          picked := true;
        endif;
      endfor;
      if !picked then
        error "allocation finds no free ITT";
      endif;
      for j : Io do
        if !isundefined(io[j].itt) & (io[j].phase = IO_ALLOCATED | io[j].phase = IO_OUTSTANDING) then
          if io[j].itt = k then
            error "ITT given to two I/Os";
          endif;
        endif;
      endfor;
      itt_free[k] := false;
      io[grant].itt := k;
      io[grant].phase := IO_ALLOCATED;
      undefine grant;
    endif;

    -- arbiter: the grant takes the count (or the has-free bit) of the cycle
    if !isundefined(request[0]) &
       ((FIX_GRANT_COUNT & start_count > 0) | (!FIX_GRANT_COUNT & start_free)) then
      grant := request[0];
      io[grant].phase := IO_GRANTED;
      for r : 0..REQUEST_COUNT-2 do
        if isundefined(request[r+1]) then
          undefine request[r];
        else
          request[r] := request[r+1];
        endif;
      endfor;
      undefine request[REQUEST_COUNT-1];
      if FIX_GRANT_COUNT then
        itt_count := itt_count - 1;
      endif;
    endif;

    -- dispatch frame
    switch cycle
    case 0:
      if request_free() then
        undefine i;
        if retry_waiting() then
          for j : Io do
            if isundefined(i) & io[j].phase = IO_RETRY then i := j; endif;
          endfor;
        elsif offer != 2 then
          for j : Io do
            if isundefined(i) & target_of(j) = offer & io[j].phase = IO_IDLE then
              i := j;
            endif;
          endfor;
        endif;
        if !isundefined(i) then
          dispatch_io := i;
          dispatch_read := ncq_free[target_of(i)];
          io[i].phase := IO_DISPATCH;
        endif;
      endif;
    case 1:
      if !isundefined(table[0].target) then
        drain := table[0];
        undefine table[0];
        compact_table();
        drain_read := ncq_free[drain.target];
      endif;
    case 2:
      if !isundefined(dispatch_io) then
        i := dispatch_io;
        t := target_of(i);
        view := dispatch_read;
        for e : Entry do
          if !isundefined(table[e].target) then
            if table[e].target = t then
              for g : Tag do view[g] := view[g] | table[e].mask[g]; endfor;
              undefine table[e];
            endif;
          endif;
        endfor;
        compact_table();
        picked := false;
        for g : Tag do
          if !picked & view[g] then
            if !isundefined(tag_owner[t][g]) then
              error "NCQ tag given to two I/Os";
            endif;
            tag_owner[t][g] := i;
            io[i].tag := g;
            view[g] := false;
            picked := true;
          endif;
        endfor;
        ncq_free[t] := view;
        written.target := t;
        written.mask := view;
        if picked then
          placed := false;
          for r : Request do
            if !placed & isundefined(request[r]) then
              request[r] := i;
              placed := true;
            endif;
          endfor;
          io[i].phase := IO_REQUEST;
        elsif io[i].retry > 0 then
          io[i].phase := IO_RETRY;
        else
          io[i].phase := IO_IDLE;
        endif;
        undefine dispatch_io;
        undefine dispatch_read;
      endif;
    case 3:
      if !isundefined(drain.target) then
        t := drain.target;
        base := drain_read;
        if FIX_FORWARD & !isundefined(written.target) then
          if written.target = t then
            base := written.mask;
          endif;
        endif;
        for g : Tag do
          ncq_free[t][g] := base[g] | drain.mask[g];
        endfor;
        undefine drain;
        undefine drain_read;
      endif;
      undefine written;
    endswitch;

    -- records: ITTs and NCQ tags freed as they reach the top
    for j : Io do
      if done[j] then
        k := io[j].itt;
        itt_free[k] := true;
        itt_pending[k] := true;
        if FIX_GRANT_COUNT then
          itt_count := itt_count + 1;
        endif;
        t := target_of(j);
        undefine tag_owner[t][io[j].tag];
        free_into_table(t, io[j].tag);
        undefine io[j].tag;
        io[j].again := again & j = 0 & io[j].retry < RETRY_LIMIT;
        io[j].phase := IO_COMPLETING;
        picked := false;
        for c : Io do
          if !picked & isundefined(completion[c]) then
            completion[c] := j;
            picked := true;
          endif;
        endfor;
      endif;
    endfor;

    cycle := (cycle + 1) % 4;
  endrule;
endruleset;

-- ---------------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  cycle := 0;
  for i : Io do
    io[i].phase := IO_IDLE;
    io[i].retry := 0;
    io[i].again := false;
    undefine io[i].itt;
    undefine io[i].tag;
    undefine completion[i];
  endfor;
  for t : Target do
    for g : Tag do
      ncq_free[t][g] := true;
      undefine tag_owner[t][g];
    endfor;
  endfor;
  undefine dispatch_io;
  undefine dispatch_read;
  undefine drain;
  undefine drain_read;
  undefine written;
  for e : Entry do undefine table[e]; endfor;
  for r : Request do undefine request[r]; endfor;
  undefine grant;
  for k : Itt do
    itt_free[k] := true;
    itt_pending[k] := false;
    undefine context_a[k];
    undefine context_b[k];
  endfor;
  itt_count := ITT_COUNT;
  undefine read_b;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

-- A tag is either held by one I/O or free in exactly one place: the SRAM,
-- the pending-free table or the drain register.
invariant "no NCQ free is lost or doubled"
  forall t : Target do
    forall g : Tag do
      (!isundefined(tag_owner[t][g]) &
       !ncq_free[t][g] & !table_has(t, g) & !drain_has(t, g)) |
      (isundefined(tag_owner[t][g]) &
       ((ncq_free[t][g] & !table_has(t, g) & !drain_has(t, g)) |
        (!ncq_free[t][g] & table_has(t, g) & !drain_has(t, g)) |
        (!ncq_free[t][g] & !table_has(t, g) & drain_has(t, g))))
    end
  end;

invariant "ITT count follows the grants"
  !FIX_GRANT_COUNT |
  itt_count + (isundefined(grant) ? 0 : 1) = free_itts();

liveness "every I/O returns to the host"
  forall i : Io do io[i].phase = IO_IDLE end;
