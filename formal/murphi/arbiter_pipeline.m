-- ============================================================================
-- arbiter_pipeline.m
-- Arbiter grants and held read check, cycle by cycle
-- ============================================================================

const
  ROWS    : 2;
  FRAMES  : 3;

  -- 0 as built, 1 no void by a change in the outcome cycle or while held,
  -- 2 none in the sample cycle, 3 none in the compare cycle
  VOID_RULE   : 0;
  -- a frame marker waits until no row is staged
  CLOSE_WAITS : true;
  -- a row that does not follow the last row taken in its frame is dropped
  ROW_ORDER   : true;
  -- a frame closes with the rows its close entry announces
  CLOSE_BY_ENTRY : false;

type
  frame_t  : 0 .. FRAMES - 1;
  seen_t   : -1 .. FRAMES - 1;
  row_t    : 0 .. ROWS - 1;
  count_t  : 0 .. ROWS;
  buffer_t : 0 .. 1;
  port_t   : enum { PF, RF };

  -- FRAMES means never written
  tag_t    : 0 .. FRAMES;

  result_t : enum { WAIT, READ, REFUSE };
  head_t   : enum { EMPTY_HEAD, NEXT, LOST_ROW, CLOSE };
  marker_t : enum { NO_MARKER, START_MARKER, CLOSE_MARKER };
  phase_t  : enum { IDLE, PENDING };
  pick_t   : enum { NO_PICK, PICK_PF, PICK_RF };

  buffer_state : record
    valid     : boolean;
    frame     : frame_t;
    committed : count_t;
    closed    : boolean;
    closed_rows : count_t;
    old_rows  : count_t;
  end;

  staged_row : record
    valid  : boolean;
    buffer : buffer_t;
    row    : row_t;
    frame  : frame_t;
  end;

  port_state : record
    phase : phase_t;
    frame : frame_t;
    row   : row_t;
    ready : boolean;
    fail  : boolean;
  end;

  -- s1 holds the port fields, s2 and s3 the outcome formed from them
  check_stage : record
    valid  : boolean;
    port   : port_t;
    match  : boolean;
    frame  : frame_t;
    row    : row_t;
    buffer : buffer_t;
    result : result_t;
    dirty  : boolean;
  end;

var
  -- pix side, seen through the pyramid FIFO head
  pix_frame : seen_t;
  pix_open  : boolean;
  pix_row   : count_t;
  pix_good  : count_t;
  pix_gap   : boolean;

  -- arbiter registers
  buffers     : array [buffer_t] of buffer_state;
  cur_frame   : frame_t;
  next_row    : count_t;
  staged      : staged_row;
  write_ready : boolean;
  marker      : marker_t;
  marker_rows : count_t;
  changed     : array [buffer_t] of boolean;
  ports       : array [port_t] of port_state;

  -- shared check, stages s1 to s3
  s1 : check_stage;
  s2 : check_stage;
  s3 : check_stage;

  sdram : array [buffer_t] of array [row_t] of tag_t;

  -- reference state
  ghost_holder  : array [buffer_t] of seen_t;
  ghost_started : array [buffer_t] of count_t;
  ghost_rows    : array [frame_t] of count_t;
  ghost_closed  : seen_t;

const
  NO_TAG : FRAMES;

function data_frame(port : port_t; f : frame_t) : frame_t;
begin
  if port = PF then return f - 1; end;
  return f;
end;

function port_buffer(p : port_t) : buffer_t;
begin
  return data_frame(p, ports[p].frame) % 2;
end;

-- Outcome of the shared check on the registered buffer state, as the s3
-- comparisons form it (not started, same, after, below, below old)
function check(port : port_t; f : frame_t; r : row_t) : result_t;
var s : buffer_state;
    g : frame_t;
    refused : count_t;
begin
  g := data_frame(port, f);
  s := buffers[g % 2];
  if !s.valid | s.frame < g then return WAIT; end;
  if s.frame = g then
    if r < s.committed then return READ; end;
    refused := s.committed;
    if CLOSE_BY_ENTRY & s.closed then refused := s.closed_rows; end;
    if s.closed & r >= refused then return REFUSE; end;
    return WAIT;
  end;
  if s.frame = g + 2 & r < s.old_rows & !(r < s.committed) then
    return READ;
  end;
  return REFUSE;
end;

procedure refuse(p : port_t);
var g : frame_t;
    b : buffer_t;
    justified : boolean;
begin
  g := data_frame(p, ports[p].frame);
  b := g % 2;
  justified := false;
  if ghost_closed >= g then
    if ports[p].row >= ghost_rows[g] then justified := true; end;
  end;
  if ghost_holder[b] > g & ghost_started[b] > ports[p].row then
    justified := true;
  end;
  assert justified "refused a row that the frame commits";
end;

procedure read(p : port_t);
begin
  assert sdram[port_buffer(p)][ports[p].row] = data_frame(p, ports[p].frame)
    "read returned data of another frame";
end;

function request_ok(port : port_t; f : frame_t) : boolean;
begin
  return ports[port].phase = IDLE & pix_frame >= 0 & f + 1 >= pix_frame
    & f <= pix_frame + 1 & (port = PF -> f >= 1);
end;

-- rows of the open frame go through the single staging slot
function head_ok(h : head_t) : boolean;
begin
  if marker != NO_MARKER then return h = EMPTY_HEAD; end;
  switch h
  case EMPTY_HEAD:
    return true;
  case NEXT:
    return (!pix_open & pix_frame < FRAMES - 1) | (pix_open & pix_row < ROWS & !staged.valid);
  case LOST_ROW:
    return pix_open & pix_row < ROWS;
  case CLOSE:
    return pix_open & (CLOSE_WAITS -> !staged.valid);
  end;
  return false;
end;

function pick_ok(k : pick_t) : boolean;
var p : port_t;
begin
  switch k
  case NO_PICK: return true;
  case PICK_PF: p := PF;
  case PICK_RF: p := RF;
  end;
  return ports[p].phase = PENDING
    & !(s1.valid & s1.port = p) & !(s2.valid & s2.port = p) & !(s3.valid & s3.port = p);
end;

-- A request is taken between two cycles, as the port registers take it at
-- a clock edge.
ruleset p : port_t; f : frame_t; r : row_t do
  rule "request"
    request_ok(p, f)
  ==>
  begin
    ports[p].phase := PENDING;
    if s1.valid & s1.port = p then s1.match := !s1.match; end;
    if s2.valid & s2.port = p then s2.match := !s2.match; end;
    if s3.valid & s3.port = p then s3.match := !s3.match; end;
    ports[p].frame := f;
    ports[p].row   := r;
    ports[p].ready := false;
    ports[p].fail  := false;
  end;
end;

ruleset h : head_t; free : boolean; take : pick_t; grant : port_t do
  rule "cycle"
    head_ok(h) & pick_ok(take)
    & (grant = RF -> free & !write_ready & ports[RF].ready)
  ==>
  var write_go : boolean;
      read_go  : boolean;
      event    : array [buffer_t] of boolean;
      port_event : boolean;
      fresh    : boolean;
      ready    : boolean;
      fail     : boolean;
      b        : buffer_t;
      next_s1  : check_stage;
  begin
    -- port taken into s1, with its fields of this cycle
    undefine next_s1;
    next_s1.valid := false;
    if take != NO_PICK then
      next_s1.valid := true;
      if take = PICK_PF then next_s1.port := PF; else next_s1.port := RF; end;
      next_s1.match  := true;
      next_s1.frame  := ports[next_s1.port].frame;
      next_s1.row    := ports[next_s1.port].row;
      next_s1.buffer := port_buffer(next_s1.port);
    end;

    -- grants, writes first
    write_go := free & write_ready;
    read_go  := free & !write_ready & ports[grant].ready;

    -- slot changes of this cycle: row write grant, frame start or close
    for c : buffer_t do event[c] := false; end;
    if write_go then event[staged.buffer] := true; end;
    if marker = START_MARKER then event[cur_frame % 2] := true; end;
    if marker = CLOSE_MARKER then event[cur_frame % 2] := true; end;

    -- port outcomes, held outcomes and responses
    for p : port_t do
      if ports[p].phase = PENDING then
        ready := ports[p].ready;
        fail  := ports[p].fail;
        port_event := event[port_buffer(p)];
        if VOID_RULE = 1 then port_event := false; end;
        if s3.valid & s3.port = p & s3.match then
          fresh := !s3.dirty & !changed[s3.buffer];
          if VOID_RULE = 2 then fresh := !changed[s3.buffer]; end;
          if VOID_RULE = 3 then fresh := !s3.dirty; end;
          ports[p].ready := fresh & s3.result = READ & !port_event;
          ports[p].fail  := fresh & s3.result = REFUSE & !port_event;
        else
          ports[p].ready := ports[p].ready & !port_event;
          ports[p].fail  := ports[p].fail & !port_event;
        end;

        -- an outcome is never used twice
        if fail | (read_go & grant = p) then
          if fail then refuse(p); else read(p); end;
          undefine ports[p];
          ports[p].phase := IDLE;
          ports[p].ready := false;
          ports[p].fail  := false;
        end;
      end;
    end;

    -- check pipeline: sample in s1, dirty in s2, outcome out of s3
    s3 := s2;
    if s3.valid then s3.dirty := changed[s3.buffer]; end;
    s2 := s1;
    if s2.valid then
      s2.result := check(s2.port, s2.frame, s2.row);
      undefine s2.frame;
      undefine s2.row;
    end;
    s1 := next_s1;

    -- row write: started and committed at its grant
    if write_go then
      b := staged.buffer;
      assert buffers[b].valid & buffers[b].frame = staged.frame "write into a buffer of another frame";
      sdram[b][staged.row] := staged.frame;
      buffers[b].committed := staged.row + 1;
      if ghost_holder[b] = staged.frame then ghost_started[b] := staged.row + 1; end;
      undefine staged;
      staged.valid := false;
    end;
    write_ready := staged.valid & !write_go;

    -- frame markers, one cycle after they leave the head
    if marker = START_MARKER then
      b := cur_frame % 2;
      if buffers[b].valid then
        assert buffers[b].closed & buffers[b].frame = cur_frame - 2 "buffer rotated while in use";
        if CLOSE_BY_ENTRY then
          buffers[b].old_rows := buffers[b].closed_rows;
        else
          buffers[b].old_rows := buffers[b].committed;
        end;
      else
        buffers[b].old_rows := 0;
      end;
      buffers[b].valid     := true;
      buffers[b].frame     := cur_frame;
      buffers[b].committed := 0;
      buffers[b].closed    := false;
      undefine buffers[b].closed_rows;
      next_row := 0;
    elsif marker = CLOSE_MARKER then
      b := cur_frame % 2;
      buffers[b].closed      := true;
      if CLOSE_BY_ENTRY then buffers[b].closed_rows := marker_rows; end;
    end;
    undefine marker_rows;
    marker := NO_MARKER;
    for c : buffer_t do changed[c] := event[c]; end;

    -- FIFO head
    if h = NEXT & !pix_open then
      pix_frame := pix_frame + 1;
      pix_open  := true;
      pix_row   := 0;
      pix_good  := 0;
      pix_gap   := false;
      cur_frame := pix_frame;
      marker    := START_MARKER;
      ghost_holder[pix_frame % 2]  := pix_frame;
      ghost_started[pix_frame % 2] := 0;
    elsif h = NEXT then
      if !ROW_ORDER | pix_row = next_row then
        staged.valid  := true;
        staged.buffer := pix_frame % 2;
        staged.row    := pix_row;
        staged.frame  := pix_frame;
        next_row := pix_row + 1;
      end;
      if !pix_gap then pix_good := pix_row + 1; end;
      pix_row := pix_row + 1;
    elsif h = LOST_ROW then
      pix_gap := true;
      pix_row := pix_row + 1;
    elsif h = CLOSE then
      marker      := CLOSE_MARKER;
      if CLOSE_BY_ENTRY then marker_rows := pix_row; end;
      ghost_rows[pix_frame] := pix_good;
      ghost_closed := pix_frame;
      pix_open := false;
      undefine pix_row;
      undefine pix_good;
      undefine pix_gap;
    end;
  end;
end;

startstate
begin
  pix_frame := -1;
  pix_open  := false;
  undefine pix_row;
  undefine pix_good;
  undefine pix_gap;
  undefine cur_frame;
  next_row := 0;
  for b : buffer_t do
    undefine buffers[b];
    buffers[b].valid := false;
    changed[b]       := false;
    ghost_started[b] := 0;
    ghost_holder[b]  := -1;
    for r : row_t do
      sdram[b][r] := NO_TAG;
    end;
  end;
  undefine staged;
  staged.valid := false;
  write_ready  := false;
  marker       := NO_MARKER;
  undefine marker_rows;
  undefine s1;
  undefine s2;
  undefine s3;
  s1.valid := false;
  s2.valid := false;
  s3.valid := false;
  for p : port_t do
    undefine ports[p];
    ports[p].phase := IDLE;
    ports[p].ready := false;
    ports[p].fail  := false;
  end;
  undefine ghost_rows;
  ghost_closed := -1;
end;

liveness "every request is answered"
  forall p : port_t do ports[p].phase = IDLE end;
