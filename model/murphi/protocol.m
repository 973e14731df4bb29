-- ---------------------------------------------------------------------------
-- protocol.m : connection and tag protocol at message level
-- ---------------------------------------------------------------------------

-- ---------------------------------------------------------------------------
-- Sizes and design switches
-- ---------------------------------------------------------------------------

const
  IO_COUNT          : 4;
  RETRY_LIMIT       : 1;
  OPEN_RETRIES      : 1;
  RECORD_DEPTH      : 2;
  REQUEST_COUNT     : 2;

  -- Each switch selects the design's answer (true) or the behaviour
  -- without it (false), which must fail.
  FIX_NCQ_ERROR     : true;
  FIX_NO_PATH       : true;
  FIX_HOME_PHY      : true;
  FIX_SENSE_HOLD    : true;
  FIX_DROP_SENSE    : true;
  FIX_ISOLATE_DRAIN : true;

type
  Io         : 0..IO_COUNT-1;
  Phy        : 0..1;
  Tag        : 0..1;
  Target     : 0..2;
  Request    : 0..REQUEST_COUNT-1;
  Depth      : 0..RECORD_DEPTH;
  Code       : 0..6;
  Reason     : 1..4;
  OpenCount  : 0..OPEN_RETRIES;
  RetryCount : 0..RETRY_LIMIT;

  IoPhase    : enum { IO_HOST, IO_RETRY, IO_REQUEST, IO_SLOT, IO_SENT, IO_DONE };
  Status     : enum { ST_GOOD, ST_CHECK, ST_BUSY };
  Kind       : enum { REC_SSP, REC_STP, REC_FAIL };
  Outcome    : enum { OPEN_ACCEPT, OPEN_REJECT_RETRY, OPEN_REJECT_STOP };
  TagMask    : array [Tag] of boolean;

  IoState : record
    phase       : IoPhase;
    retry       : RetryCount;
    itt         : Phy;
    tag         : Tag;
    code        : Code;
    sense       : boolean;
    sense_slice : Phy;
  end;

  -- io is the I/O that the target answered; the design never sees it
  SliceRecord : record
    kind      : Kind;
    itt       : Phy;
    io        : Io;
    status    : Status;
    sense     : boolean;
    reason    : Reason;
    sactive   : TagMask;
    err       : boolean;
    bsy_clear : boolean;
  end;

  RecordQueue : record
    count : Depth;
    entry : array [0..RECORD_DEPTH-1] of SliceRecord;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  io           : array [Io] of IoState;

  -- top
  request      : array [Request] of Io;
  itt_owner    : array [Phy] of Io;
  itt_sent     : array [Phy] of boolean;
  itt_quar     : array [Phy] of boolean;
  tag_owner    : array [Tag] of Io;
  tag_quar     : array [Tag] of boolean;
  halted       : boolean;
  phy1_enabled : boolean;
  isolated     : boolean;

  -- slices (slice p serves phy p and owns ITT p)
  slot         : array [Phy] of Io;
  slot_opens   : array [Phy] of OpenCount;
  records      : array [Phy] of RecordQueue;
  sense_owner  : array [Phy] of Io;
  stp_hold     : boolean;
  phy_busy     : array [Phy] of boolean;

  -- targets
  task         : array [Target] of array [Phy] of Io;
  drive_queue  : array [Tag] of Io;
  drive_busy   : boolean;
  drive_error  : boolean;

-- ---------------------------------------------------------------------------
-- Configuration
-- ---------------------------------------------------------------------------

-- Target 0 is SSP on the wide port, target 1 the SATA drive on the wide
-- port, target 2 SSP behind phy 1 alone.
function target_of(i : Io) : Target;
begin
  if i = 0 then return 0; endif;
  if i = 2 then return 2; endif;
  return 1;
end;

function in_mask(t : Target; p : Phy) : boolean;
begin
  return t != 2 | p = 1;
end;

function phy_up(p : Phy) : boolean;
begin
  return p = 0 | (phy1_enabled & !isolated);
end;

function has_path(t : Target) : boolean;
begin
  return (in_mask(t, 0) & phy_up(0)) | (in_mask(t, 1) & phy_up(1));
end;

function home_phy(t : Target) : Phy;
begin
  if in_mask(t, 0) & phy_up(0) then return 0; endif;
  return 1;
end;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

procedure complete(i : Io; c : Code);
begin
  io[i].phase := IO_DONE;
  io[i].code := c;
  undefine io[i].itt;
  undefine io[i].tag;
end;

procedure free_tag(i : Io);
begin
  if !isundefined(io[i].tag) then
    if tag_owner[io[i].tag] != i then
      error "NCQ tag freed by an I/O that does not hold it";
    endif;
    undefine tag_owner[io[i].tag];
    undefine io[i].tag;
  endif;
end;

procedure quarantine_tag(i : Io);
begin
  if !isundefined(io[i].tag) then
    undefine tag_owner[io[i].tag];
    tag_quar[io[i].tag] := true;
    undefine io[i].tag;
  endif;
end;

procedure free_itt(p : Phy);
begin
  undefine itt_owner[p];
  itt_sent[p] := false;
end;

procedure push_record(p : Phy; r : SliceRecord);
begin
  if records[p].count = RECORD_DEPTH then
    error "record queue overflow";
  endif;
  records[p].entry[records[p].count] := r;
  records[p].count := records[p].count + 1;
end;

procedure pop_record(p : Phy);
begin
  for k : 0..RECORD_DEPTH-2 do
    records[p].entry[k] := records[p].entry[k+1];
  endfor;
  undefine records[p].entry[RECORD_DEPTH-1];
  records[p].count := records[p].count - 1;
end;

function rx_ready(p : Phy) : boolean;
begin
  if !phy_up(p) then return false; endif;
  if records[p].count = RECORD_DEPTH then return false; endif;
  if FIX_SENSE_HOLD & !isundefined(sense_owner[p]) then return false; endif;
  return true;
end;

function retry_waiting() : boolean;
begin
  for i : Io do
    if io[i].phase = IO_RETRY then return true; endif;
  endfor;
  return false;
end;

function first_host(i : Io) : boolean;
begin
  for k : Io do
    if k < i & io[k].phase = IO_HOST then return false; endif;
  endfor;
  return io[i].phase = IO_HOST;
end;

function free_request() : boolean;
begin
  for r : Request do
    if isundefined(request[r]) then return true; endif;
  endfor;
  return false;
end;

function tag_available() : boolean;
begin
  for g : Tag do
    if isundefined(tag_owner[g]) & !tag_quar[g] then return true; endif;
  endfor;
  return false;
end;

-- Arbiter: a request register whose mask has lost every enabled phy
procedure drop_unreachable();
begin
  if FIX_NO_PATH then
    for r : Request do
      if !isundefined(request[r]) then
        if !has_path(target_of(request[r])) then
          free_tag(request[r]);
          complete(request[r], 4);
          undefine request[r];
        endif;
      endif;
    endfor;
  endif;
end;

function quarantine_held() : boolean;
begin
  for t : Target do
    for p : Phy do
      if !isundefined(task[t][p]) & itt_quar[p] then return true; endif;
    endfor;
  endfor;
  for g : Tag do
    if !isundefined(drive_queue[g]) & tag_quar[g] then return true; endif;
  endfor;
  return false;
end;

-- ---------------------------------------------------------------------------
-- Dispatch
-- ---------------------------------------------------------------------------

-- A retried I/O goes ahead of host descriptors.
ruleset i : Io do
  rule "dispatch"
    free_request() &
    (io[i].phase = IO_RETRY | (!retry_waiting() & first_host(i))) &
    (target_of(i) != 1 | halted | !has_path(1) | tag_available())
  ==>
  var t : Target;
      placed : boolean;
  begin
    t := target_of(i);
    if t = 1 & halted then
      complete(i, 6);
    elsif !has_path(t) then
      complete(i, 4);
    else
      if t = 1 then
        placed := false;
        for g : Tag do
          if !placed & isundefined(tag_owner[g]) & !tag_quar[g] then
            tag_owner[g] := i;
            io[i].tag := g;
            placed := true;
          endif;
        endfor;
      endif;
      placed := false;
      for r : Request do
        if !placed & isundefined(request[r]) then
          request[r] := i;
          placed := true;
        endif;
      endfor;
      io[i].phase := IO_REQUEST;
    endif;
  endrule;
endruleset;

-- ---------------------------------------------------------------------------
-- Arbiter grant
-- ---------------------------------------------------------------------------

ruleset r : Request; p : Phy do
  rule "grant"
    !isundefined(request[r]) &
    in_mask(target_of(request[r]), p) & phy_up(p) &
    isundefined(slot[p]) & isundefined(itt_owner[p]) & !itt_quar[p] &
    (!FIX_HOME_PHY | target_of(request[r]) != 1 | p = home_phy(1))
  ==>
  var i : Io;
  begin
    i := request[r];
    if io[i].phase != IO_REQUEST then
      error "grant of an I/O that is not requested";
    endif;
    itt_owner[p] := i;
    itt_sent[p] := false;
    slot[p] := i;
    slot_opens[p] := 0;
    io[i].itt := p;
    io[i].phase := IO_SLOT;
    undefine request[r];
  endrule;
endruleset;

-- ---------------------------------------------------------------------------
-- Connection manager: OPEN, frame and link answer
-- ---------------------------------------------------------------------------

-- An OPEN that loses to an inbound one is a retry-class reject. A NAK and
-- an OPEN time-out are retried by the top like an exhausted retry-class
-- reject, so the model folds them into it.
ruleset p : Phy; outcome : Outcome do
  rule "open"
    !isundefined(slot[p]) & phy_up(p) & records[p].count < RECORD_DEPTH &
    (target_of(slot[p]) != 1 |
     (FIX_HOME_PHY & !stp_hold) | (!FIX_HOME_PHY & !phy_busy[p]))
  ==>
  var i : Io;
      t : Target;
      r : SliceRecord;
  begin
    i := slot[p];
    t := target_of(i);
    undefine r;
    r.kind := REC_FAIL;
    r.itt := p;
    switch outcome
    case OPEN_ACCEPT:
      if t = 1 then
        if drive_busy then
          error "Register H2D FIS reaches a busy drive";
        endif;
        if !drive_error then
          if !isundefined(drive_queue[io[i].tag]) then
            error "NCQ tag already active in the drive";
          endif;
          drive_queue[io[i].tag] := i;
          drive_busy := true;
        endif;
        if FIX_HOME_PHY then
          stp_hold := true;
        else
          phy_busy[p] := true;
        endif;
      else
        if !isundefined(task[t][p]) then
          error "target already holds a command with this ITT";
        endif;
        task[t][p] := i;
      endif;
      -- ret_sent reaches the top before any answer can
      itt_sent[p] := true;
      io[i].phase := IO_SENT;
      undefine slot[p];
      undefine slot_opens[p];
    case OPEN_REJECT_RETRY:
      if slot_opens[p] < OPEN_RETRIES then
        slot_opens[p] := slot_opens[p] + 1;
      else
        r.reason := 2;
        push_record(p, r);
        undefine slot[p];
        undefine slot_opens[p];
      endif;
    case OPEN_REJECT_STOP:
      r.reason := 1;
      push_record(p, r);
      undefine slot[p];
      undefine slot_opens[p];
    endswitch;
  endrule;
endruleset;

-- ---------------------------------------------------------------------------
-- SSP targets
-- ---------------------------------------------------------------------------

ruleset t : Target; itt : Phy; p : Phy; status : Status do
  rule "ssp response"
    t != 1 & !isundefined(task[t][itt]) & in_mask(t, p) & rx_ready(p)
  ==>
  var r : SliceRecord;
  begin
    undefine r;
    r.kind := REC_SSP;
    r.itt := itt;
    r.io := task[t][itt];
    r.status := status;
    r.sense := status = ST_CHECK;
    if r.sense then
      sense_owner[p] := r.io;
    endif;
    push_record(p, r);
    undefine task[t][itt];
  endrule;
endruleset;

-- ---------------------------------------------------------------------------
-- SATA drive
-- ---------------------------------------------------------------------------

ruleset p : Phy do
  rule "drive d2h bsy clear"
    drive_busy & rx_ready(p)
  ==>
  var r : SliceRecord;
  begin
    undefine r;
    r.kind := REC_STP;
    for g : Tag do r.sactive[g] := false; endfor;
    r.err := false;
    r.bsy_clear := true;
    push_record(p, r);
    drive_busy := false;
  endrule;
endruleset;

ruleset p : Phy; done0 : boolean; done1 : boolean do
  rule "drive sdb"
    !drive_busy & rx_ready(p) & (done0 | done1) &
    (!done0 | !isundefined(drive_queue[0])) &
    (!done1 | !isundefined(drive_queue[1]))
  ==>
  var r : SliceRecord;
  begin
    undefine r;
    r.kind := REC_STP;
    r.sactive[0] := done0;
    r.sactive[1] := done1;
    r.err := false;
    r.bsy_clear := false;
    push_record(p, r);
    if done0 then undefine drive_queue[0]; endif;
    if done1 then undefine drive_queue[1]; endif;
  endrule;
endruleset;

-- NCQ error: the drive aborts every queued command and reports ERR with no
-- SActive bit set.
ruleset p : Phy do
  rule "drive ncq error"
    !drive_error & rx_ready(p) &
    (drive_busy | !isundefined(drive_queue[0]) | !isundefined(drive_queue[1]))
  ==>
  var r : SliceRecord;
  begin
    undefine r;
    r.kind := REC_STP;
    for g : Tag do r.sactive[g] := false; endfor;
    r.err := true;
    r.bsy_clear := drive_busy;
    push_record(p, r);
    for g : Tag do undefine drive_queue[g]; endfor;
    drive_busy := false;
    drive_error := true;
  endrule;
endruleset;

-- ---------------------------------------------------------------------------
-- Top: record processing, broadcast and completion
-- ---------------------------------------------------------------------------

ruleset p : Phy do
  rule "record"
    records[p].count > 0
  ==>
  var r : SliceRecord;
      i : Io;
      matched : TagMask;
  begin
    r := records[p].entry[0];
    pop_record(p);

    switch r.kind
    case REC_SSP:
      if itt_quar[r.itt] then
        -- A dropped answer to a quarantined command gives back its sense
        -- entry, or the entry stays held and phy_rx_ready stays low.
        if r.sense & FIX_DROP_SENSE then
          undefine sense_owner[p];
        endif;
      elsif isundefined(itt_owner[r.itt]) then
        error "SSP RESPONSE for an ITT that is not allocated";
      elsif !itt_sent[r.itt] then
        error "SSP RESPONSE for an ITT that is not awaited";
      elsif itt_owner[r.itt] != r.io then
        error "SSP RESPONSE completes another I/O";
      else
        i := r.io;
        free_itt(r.itt);
        if r.status = ST_GOOD then
          complete(i, 0);
        elsif r.status = ST_CHECK then
          complete(i, 1);
          io[i].sense := true;
          io[i].sense_slice := p;
        elsif io[i].retry < RETRY_LIMIT then
          io[i].retry := io[i].retry + 1;
          io[i].phase := IO_RETRY;
          undefine io[i].itt;
        else
          complete(i, 1);
        endif;
      endif;

    case REC_FAIL:
      if itt_quar[r.itt] then
        -- entry already failed by an NCQ error broadcast
      elsif isundefined(itt_owner[r.itt]) | itt_sent[r.itt] then
        error "delivery failure for an ITT that is not granted";
      else
        i := itt_owner[r.itt];
        free_itt(r.itt);
        free_tag(i);
        if r.reason >= 2 & io[i].retry < RETRY_LIMIT then
          io[i].retry := io[i].retry + 1;
          io[i].phase := IO_RETRY;
          undefine io[i].itt;
        else
          complete(i, 5);
        endif;
      endif;

    case REC_STP:
      if r.bsy_clear then
        if FIX_HOME_PHY then
          stp_hold := false;
        else
          phy_busy[p] := false;
        endif;
      endif;

      if r.err & FIX_NCQ_ERROR then
        -- every slice fails its entries of the target
        for q2 : Phy do
          if !isundefined(itt_owner[q2]) then
            i := itt_owner[q2];
            if target_of(i) = 1 then
              if !isundefined(slot[q2]) then
                undefine slot[q2];
                undefine slot_opens[q2];
              endif;
              quarantine_tag(i);
              undefine itt_owner[q2];
              itt_sent[q2] := false;
              itt_quar[q2] := true;
              complete(i, 2);
            endif;
          endif;
        endfor;
        for r2 : Request do
          if !isundefined(request[r2]) then
            if target_of(request[r2]) = 1 then
              free_tag(request[r2]);
              complete(request[r2], 6);
              undefine request[r2];
            endif;
          endif;
        endfor;
        halted := true;
        stp_hold := false;
      else
        for g : Tag do matched[g] := false; endfor;
        for q2 : Phy do
          if !isundefined(itt_owner[q2]) then
            i := itt_owner[q2];
            if target_of(i) = 1 & !isundefined(io[i].tag) then
              if r.sactive[io[i].tag] then
                if !itt_sent[q2] then
                  error "SActive completes a command that was never sent";
                endif;
                matched[io[i].tag] := true;
                free_itt(q2);
                free_tag(i);
                complete(i, 0);
              endif;
            endif;
          endif;
        endfor;
        for g : Tag do
          if r.sactive[g] & !matched[g] & !tag_quar[g] then
            error "SActive bit matches no outstanding command";
          endif;
        endfor;
      endif;
    endswitch;
  endrule;
endruleset;

-- ---------------------------------------------------------------------------
-- Host: sense read over the ring
-- ---------------------------------------------------------------------------

ruleset i : Io do
  rule "host reads sense"
    io[i].phase = IO_DONE & io[i].sense
  ==>
  begin
    if isundefined(sense_owner[io[i].sense_slice]) then
      error "sense entry released before the host read it";
    elsif sense_owner[io[i].sense_slice] != i then
      error "sense data overwritten before the host read it";
    endif;
    undefine sense_owner[io[i].sense_slice];
    io[i].sense := false;
    undefine io[i].sense_slice;
  endrule;
endruleset;

-- ---------------------------------------------------------------------------
-- Firmware: power-down of slice 1, NCQ error recovery, release
-- ---------------------------------------------------------------------------

rule "disable phy 1"
  phy1_enabled
==>
begin
  phy1_enabled := false;
  drop_unreachable();
endrule;

-- Isolation waits for the slice's record path and sense entry to drain.
-- Records still in the slice are lost behind the clamps.
rule "isolate slice 1"
  !phy1_enabled & !isolated & (records[1].count = 0 | !FIX_ISOLATE_DRAIN) &
  isundefined(sense_owner[1])
==>
var i : Io;
begin
  isolated := true;
  records[1].count := 0;
  for k : 0..RECORD_DEPTH-1 do undefine records[1].entry[k]; endfor;
  if !isundefined(itt_owner[1]) then
    i := itt_owner[1];
    if itt_sent[1] then
      quarantine_tag(i);
      undefine itt_owner[1];
      itt_sent[1] := false;
      itt_quar[1] := true;
    else
      free_tag(i);
      free_itt(1);
    endif;
    complete(i, 3);
  endif;
  undefine slot[1];
  undefine slot_opens[1];
  phy_busy[1] := false;
  drop_unreachable();
endrule;

rule "recover halted target"
  halted & drive_error &
  records[0].count = 0 & records[1].count = 0
==>
begin
  halted := false;
  drive_error := false;
end;

rule "clear task sets and release"
  (itt_quar[0] | itt_quar[1] | tag_quar[0] | tag_quar[1]) &
  records[0].count = 0 & records[1].count = 0
==>
begin
  for t : Target do
    for p : Phy do
      if itt_quar[p] then undefine task[t][p]; endif;
    endfor;
  endfor;
  for g : Tag do
    if tag_quar[g] then undefine drive_queue[g]; endif;
  endfor;
  for p : Phy do itt_quar[p] := false; endfor;
  for g : Tag do tag_quar[g] := false; endfor;
end;

-- ---------------------------------------------------------------------------
-- Reset
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  for i : Io do
    io[i].phase := IO_HOST;
    io[i].retry := 0;
    undefine io[i].itt;
    undefine io[i].tag;
    undefine io[i].code;
    io[i].sense := false;
    undefine io[i].sense_slice;
  endfor;
  for r : Request do undefine request[r]; endfor;
  for p : Phy do
    undefine itt_owner[p];
    itt_sent[p] := false;
    itt_quar[p] := false;
    undefine slot[p];
    undefine slot_opens[p];
    records[p].count := 0;
    for k : 0..RECORD_DEPTH-1 do undefine records[p].entry[k]; endfor;
    undefine sense_owner[p];
    phy_busy[p] := false;
  endfor;
  for g : Tag do
    undefine tag_owner[g];
    tag_quar[g] := false;
    undefine drive_queue[g];
  endfor;
  for t : Target do
    for p : Phy do undefine task[t][p]; endfor;
  endfor;
  halted := false;
  phy1_enabled := true;
  isolated := false;
  stp_hold := false;
  drive_busy := false;
  drive_error := false;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "ITT held by one I/O"
  forall p : Phy do
    isundefined(itt_owner[p]) |
    (io[itt_owner[p]].itt = p &
     forall i : Io do i = itt_owner[p] | isundefined(io[i].itt) | io[i].itt != p end)
  end;

invariant "NCQ tag held by one I/O"
  forall g : Tag do
    isundefined(tag_owner[g]) |
    (io[tag_owner[g]].tag = g &
     forall i : Io do i = tag_owner[g] | isundefined(io[i].tag) | io[i].tag != g end)
  end;

invariant "no quarantined tag is owned"
  forall g : Tag do !tag_quar[g] | isundefined(tag_owner[g]) end &
  forall p : Phy do !itt_quar[p] | isundefined(itt_owner[p]) end;

invariant "drive queue holds the owner of each tag"
  forall g : Tag do
    isundefined(drive_queue[g]) | tag_quar[g] | drive_error |
    (!isundefined(tag_owner[g]) & tag_owner[g] = drive_queue[g])
  end;

-- Every rule advances a bounded count or phase, so the graph has no cycle
-- and a stuck state short of this one is a deadlock.
rule "quiescent"
  forall i : Io do io[i].phase = IO_DONE & !io[i].sense end
==>
begin
end;
