-- ============================================================================
-- commit_protocol.m
-- Pyramid commit and buffer rotation, message level
-- ============================================================================

const
  ROWS    : 2;
  FRAMES  : 5;
  QDEPTH  : 1;

  -- frames before this one close with every row
  FIRST_SHORT : 2;
  SPLIT_RESPONSE : false;

  -- 0 decided protocol, 1 template table as printed, 2 no closed counts,
  -- 3 readiness per buffer
  VARIANT : 0;

type
  frame_t   : 0 .. FRAMES - 1;
  seen_t    : -1 .. FRAMES - 1;
  row_t     : 0 .. ROWS - 1;
  count_t   : 0 .. ROWS;
  buffer_t  : 0 .. 1;
  lane_t    : scalarset(2);
  port_t    : enum { PF, RF };

  -- FRAMES means never written, FRAMES + 1 a row write under way
  tag_t     : 0 .. FRAMES + 1;

  result_t  : enum { WAIT, READ, SHORT_FRAME, TEMPLATE_LOST, CAMERA_LOST };
  entry_t   : enum { FRAME_START, ROW, FRAME_CLOSE };
  phase_t   : enum { IDLE, REQUEST, RESPONSE };

  entry : record
    kind  : entry_t;
    frame : frame_t;
    row   : row_t;
    rows  : count_t;
    lost  : boolean;
  end;

  buffer_state : record
    valid     : boolean;
    frame     : frame_t;
    started   : count_t;
    committed : count_t;
    closed    : boolean;
    lost      : boolean;
    old_rows  : count_t;
    old_lost  : boolean;
  end;

  port_state : record
    phase    : phase_t;
    template : boolean;
    frame    : frame_t;
    row      : row_t;
    result   : result_t;
    tag      : tag_t;
    r_frame  : frame_t;
    r_row    : row_t;
  end;

var
  -- pix side
  pix_frame   : seen_t;
  pix_open    : boolean;
  pix_rows    : count_t;

  -- pyramid FIFO
  queue       : array [0 .. QDEPTH - 1] of entry;
  queue_count : 0 .. QDEPTH;

  -- arbiter
  buffers     : array [buffer_t] of buffer_state;
  writing     : boolean;
  write_row   : row_t;
  closed_upto : seen_t;

  -- SDRAM rows
  sdram       : array [buffer_t] of array [row_t] of tag_t;

  -- lanes
  ports       : array [lane_t] of array [port_t] of port_state;

const
  EMPTY : FRAMES;
  TORN  : FRAMES + 1;

-- Pyramid FIFO

procedure push(e : entry);
begin
  assert queue_count < QDEPTH "pyramid FIFO overflow";
  queue[queue_count] := e;
  queue_count := queue_count + 1;
end;

procedure pop();
var i : 0 .. QDEPTH;
begin
  i := 1;
  while i < QDEPTH do
    queue[i - 1] := queue[i];
    i := i + 1;
  end;
  undefine queue[QDEPTH - 1];
  queue_count := queue_count - 1;
end;

-- Read check, one atomic arbiter step

function old_frame_outcome(b : buffer_state; r : row_t; search : boolean) : result_t;
begin
  if r >= b.old_rows & VARIANT != 2 then
    if search & b.old_lost then return CAMERA_LOST; end;
    if search then return SHORT_FRAME; end;
    return TEMPLATE_LOST;
  end;
  if r >= b.started then return READ; end;
  return TEMPLATE_LOST;
end;

function search_outcome(f : frame_t; r : row_t) : result_t;
var b : buffer_state;
begin
  b := buffers[f % 2];
  if !b.valid then return WAIT; end;
  if b.frame < f then return WAIT; end;
  if b.frame = f then
    if r < b.committed then return READ; end;
    if !b.closed then return WAIT; end;
    if b.lost then return CAMERA_LOST; end;
    return SHORT_FRAME;
  end;
  if b.frame = f + 2 then
    return old_frame_outcome(b, r, true);
  end;
  return TEMPLATE_LOST;
end;

-- f is the frame of the track, the template comes from f - 1
function template_outcome(f : frame_t; r : row_t) : result_t;
var b : buffer_state;
begin
  b := buffers[(f - 1) % 2];
  if !b.valid | b.frame < f - 1 then
    if VARIANT = 1 then return TEMPLATE_LOST; end;
    return WAIT;
  end;
  if b.frame = f - 1 then
    if r < b.committed then return READ; end;
    if !b.closed then return WAIT; end;
    return TEMPLATE_LOST;
  end;
  if b.frame = f + 1 then
    if VARIANT = 3 then return TEMPLATE_LOST; end;
    return old_frame_outcome(b, r, false);
  end;
  return TEMPLATE_LOST;
end;

function outcome(p : port_state) : result_t;
begin
  if p.template then return template_outcome(p.frame, p.row); end;
  return search_outcome(p.frame, p.row);
end;

function data_frame(p : port_state) : frame_t;
begin
  if p.template then return p.frame - 1; end;
  return p.frame;
end;

-- Pix side: frames, rows, closes

rule "frame open"
  !pix_open & pix_frame < FRAMES - 1 & queue_count < QDEPTH
==>
var e : entry;
begin
  pix_frame := pix_frame + 1;
  pix_open  := true;
  pix_rows  := 0;
  undefine e;
  e.kind  := FRAME_START;
  e.frame := pix_frame;
  push(e);
end;

rule "row"
  pix_open & pix_rows < ROWS & queue_count < QDEPTH
==>
var e : entry;
begin
  undefine e;
  e.kind := ROW;
  e.row  := pix_rows;
  push(e);
  pix_rows := pix_rows + 1;
end;

ruleset lost : boolean do
  rule "frame close"
    pix_open & queue_count < QDEPTH & !(lost & pix_rows = ROWS)
    & (pix_frame >= FIRST_SHORT | pix_rows = ROWS)
  ==>
  var e : entry;
  begin
    undefine e;
    e.kind  := FRAME_CLOSE;
    e.frame := pix_frame;
    e.rows  := pix_rows;
    e.lost  := lost;
    push(e);
    pix_open := false;
    undefine pix_rows;
  end;
end;

-- Arbiter: pyramid writes

rule "take frame start"
  queue_count > 0 & !writing & queue[0].kind = FRAME_START
==>
var f : frame_t;
    b : buffer_t;
begin
  f := queue[0].frame;
  b := f % 2;
  assert closed_upto = f - 1 "frame start out of order";
  if buffers[b].valid then
    assert buffers[b].frame = f - 2 & buffers[b].closed "buffer rotated while in use";
    buffers[b].old_rows := buffers[b].committed;
    buffers[b].old_lost := buffers[b].lost;
  else
    undefine buffers[b].old_rows;
    undefine buffers[b].old_lost;
  end;
  buffers[b].valid     := true;
  buffers[b].frame     := f;
  buffers[b].started   := 0;
  buffers[b].committed := 0;
  buffers[b].closed    := false;
  undefine buffers[b].lost;
  pop();
end;

rule "row write begins"
  queue_count > 0 & !writing & queue[0].kind = ROW
==>
var b : buffer_t;
    r : row_t;
begin
  b := (closed_upto + 1) % 2;
  r := queue[0].row;
  assert buffers[b].valid & !buffers[b].closed "row outside an open frame";
  assert r = buffers[b].committed & r = buffers[b].started "row out of order";
  buffers[b].started := r + 1;
  sdram[b][r] := TORN;
  writing   := true;
  write_row := r;
  pop();
end;

rule "row write commits"
  writing
==>
var b : buffer_t;
begin
  b := (closed_upto + 1) % 2;
  assert buffers[b].committed = write_row "commit out of order";
  sdram[b][write_row] := buffers[b].frame;
  buffers[b].committed := write_row + 1;
  writing := false;
  undefine write_row;
end;

rule "take frame close"
  queue_count > 0 & !writing & queue[0].kind = FRAME_CLOSE
==>
var b : buffer_t;
begin
  b := queue[0].frame % 2;
  assert buffers[b].valid & buffers[b].frame = queue[0].frame & !buffers[b].closed
    "close of a frame that is not open";
  assert buffers[b].committed = queue[0].rows "close with rows outstanding";
  buffers[b].closed := true;
  buffers[b].lost   := queue[0].lost;
  closed_upto := queue[0].frame;
  pop();
end;

-- Lanes: requests and responses

procedure receive(var p : port_state);
begin
  assert p.phase = RESPONSE & p.r_frame = p.frame & p.r_row = p.row
    "response of another request";
  if p.result = READ then
    assert p.tag = data_frame(p) "read returned data of another frame";
  end;
  undefine p;
  p.phase := IDLE;
end;

ruleset l : lane_t; port : port_t; template : boolean; f : frame_t; r : row_t do
  rule "request"
    ports[l][port].phase = IDLE & pix_frame >= 0
    & f + 1 >= pix_frame & f <= pix_frame + 1
    & (template = (port = PF)) & (template -> f >= 1)
  ==>
  begin
    ports[l][port].phase    := REQUEST;
    ports[l][port].template := template;
    ports[l][port].frame    := f;
    ports[l][port].row      := r;
  end;
end;

-- Arbiter: read answers (waiting requests are not answered)

ruleset l : lane_t; port : port_t do
  rule "answer"
    ports[l][port].phase = REQUEST & outcome(ports[l][port]) != WAIT
  ==>
  var p : port_state;
      g : frame_t;
      b : buffer_t;
  begin
    p := ports[l][port];
    p.result := outcome(p);
    g := data_frame(p);
    b := g % 2;

    -- refusal only when the row is gone or was never committed
    if p.result != READ then
      assert closed_upto >= g "refused before the frame closed";
      assert sdram[b][p.row] != g | (buffers[b].valid & buffers[b].frame >= g + 4)
        "refused a row that still holds the frame";
    end;

    if p.result = READ then
      p.tag := sdram[b][p.row];
    end;
    p.r_frame := p.frame;
    p.r_row   := p.row;
    p.phase   := RESPONSE;
    ports[l][port] := p;
    if !SPLIT_RESPONSE then
      receive(ports[l][port]);
    end;
  end;

  rule "response"
    SPLIT_RESPONSE & ports[l][port].phase = RESPONSE
  ==>
  begin
    receive(ports[l][port]);
  end;
end;

startstate
begin
  pix_frame := -1;
  pix_open  := false;
  undefine pix_rows;
  undefine queue;
  queue_count := 0;
  for b : buffer_t do
    undefine buffers[b];
    buffers[b].valid := false;
    for r : row_t do
      sdram[b][r] := EMPTY;
    end;
  end;
  writing := false;
  undefine write_row;
  closed_upto := -1;
  for l : lane_t do
    for port : port_t do
      undefine ports[l][port];
      ports[l][port].phase := IDLE;
    end;
  end;
end;

-- Properties

invariant "no wait once every frame has closed"
  (closed_upto = FRAMES - 1 & queue_count = 0)
  -> forall l : lane_t do forall port : port_t do
       ports[l][port].phase != REQUEST | outcome(ports[l][port]) != WAIT
     end end;

liveness "every wait ends"
  forall l : lane_t do forall port : port_t do
    ports[l][port].phase != REQUEST | outcome(ports[l][port]) != WAIT
  end end;
