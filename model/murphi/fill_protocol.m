-- Message-level model of the volume cache fill and replay protocol

const
  RAYS: 2;
  SLOTS: 2;
  BRICKS: 3;
  MAX_FILLS: 2;
  WORDS: 2;

type
  Ray: 0..RAYS-1;
  Slot: 0..SLOTS-1;
  Brick: scalarset(BRICKS);
  Word: 0..WORDS-1;
  Corner: 0..1;
  Shape: 0..2;
  FillCount: 0..1;

  RayState: enum { FREE, READY, ISSUED, WAITING };
  LoopStage: enum { AT_T, AT_W };
  TagState: enum { INVALID, FILLING, VALID };
  Kind: enum { WAKE_UP, FILL_REQUEST, FILL_WORD };

  -- fields that a message kind does not use stay undefined
  Message: record
    kind: Kind;
    brick: Brick;
    slot: Slot;
    word: Word;
    completes: boolean;
  end;

  -- one message in flight on each channel, as on a valid and ready handshake
  Channel: record
    full: boolean;
    message: Message;
  end;

  RayContext: record
    state: RayState;
    need: array [Corner] of Brick;
    choosing: boolean;
    missed: boolean;
    stage: LoopStage;
    missing: Brick;
    count_t: FillCount;
    completed: boolean;
  end;

  Tag: record
    state: TagState;
    brick: Brick;
    lock: boolean;
  end;

  Fill: record
    slot: Slot;
    brick: Brick;
    next_word: Word;
  end;

var
  rays: array [Ray] of RayContext;
  tags: array [Slot] of Tag;
  banks: array [Slot] of array [Word] of boolean;
  fill_count: FillCount;
  fills_requested: 0..MAX_FILLS;
  token_held: boolean;
  holder: Ray;
  fills: array [0..MAX_FILLS-1] of Fill;
  fills_outstanding: 0..MAX_FILLS;
  command_pending: boolean;
  command_running: boolean;

  -- channels from the tags with the allocator to the loop and the fill unit, and back
  tags_to_loop: Channel;
  tags_to_fill: Channel;
  fill_to_tags: Channel;

-- channels

procedure send(var c: Channel; m: Message);
begin
  assert !c.full "message sent on a busy channel";
  c.message := m;
  c.full := true;
end;

procedure take(var c: Channel; var m: Message);
begin
  m := c.message;
  undefine c.message;
  c.full := false;
end;

procedure blank(var m: Message);
begin
  undefine m;
end;

-- tags

function slot_of(b: Brick): 0..SLOTS;
begin
  for k: Slot do
    if tags[k].state != INVALID & tags[k].brick = b then return k; end;
  end;
  return SLOTS;
end;

-- The lowest invalid slot, else any unlocked valid slot that the rule offers. Leaving the
-- choice among valid slots free covers the recency order and every other policy.
function victim(offered: Slot): 0..SLOTS;
begin
  for k: Slot do
    if tags[k].state = INVALID then return k; end;
  end;
  if tags[offered].state = VALID & !tags[offered].lock then return offered; end;
  return SLOTS;
end;

function replaceable(k: Slot): boolean;
begin
  return tags[k].state = VALID & !tags[k].lock;
end;

function replacement_needed(x: Ray): boolean;
begin
  return !isundefined(rays[x].missing) & slot_of(rays[x].missing) = SLOTS
    & fills_requested < MAX_FILLS
    & !exists k: Slot do tags[k].state = INVALID end
    & exists k: Slot do replaceable(k) end;
end;

function loop_idle(): boolean;
begin
  return forall x: Ray do rays[x].state = FREE end
    & !tags_to_loop.full;
end;

function fill_idle(): boolean;
begin
  return fills_outstanding = 0 & !tags_to_fill.full & !fill_to_tags.full;
end;

-- loop: intake, issue and T

ruleset x: Ray do
rule "intake"
  rays[x].state = FREE & !command_pending & !command_running
==>
begin
  rays[x].state := READY;
  rays[x].missed := false;
  rays[x].choosing := true;
end;

rule "issue"
  rays[x].state = READY & !rays[x].choosing
==>
begin
  rays[x].state := ISSUED;
  rays[x].stage := AT_T;
end;

-- tag compare at T; the holder locks every slot it hits
rule "tag compare"
  rays[x].state = ISSUED & rays[x].stage = AT_T
==>
var k: 0..SLOTS;
begin
  rays[x].stage := AT_W;
  rays[x].count_t := fill_count;
  undefine rays[x].missing;
  for c: Corner do
    if !isundefined(rays[x].need[c]) then
      k := slot_of(rays[x].need[c]);
      if k < SLOTS & tags[k].state = VALID then
        for w: Word do assert banks[k][w] "sample reads another brick"; end;
        if token_held & holder = x then tags[k].lock := true; end;
      elsif isundefined(rays[x].missing) then
        rays[x].missing := rays[x].need[c];
      end;
    end;
  end;
end;

-- W: the miss report goes to the allocator, which answers in the same step
-- The offered slot only matters when a replacement happens, so the other instances are
-- refused to keep one rule instance per outcome.
ruleset ends: boolean; offered: Slot do
rule "write back"
  rays[x].state = ISSUED & rays[x].stage = AT_W & !tags_to_fill.full
  & (ends -> isundefined(rays[x].missing))
  & (replacement_needed(x) ? replaceable(offered) : offered = 0)
==>
var request: Message; k: 0..SLOTS; m: Brick; next_holder: 0..RAYS;
begin
  undefine rays[x].stage;
  if !isundefined(rays[x].missing) then
    m := rays[x].missing;
    rays[x].missed := true;
    if !token_held then
      token_held := true;
      holder := x;
    end;

    k := slot_of(m);
    if k < SLOTS & tags[k].state = VALID then
      rays[x].state := READY;
    elsif k < SLOTS then
      rays[x].state := (fill_count != rays[x].count_t) ? READY : WAITING;
    else
      if fills_requested < MAX_FILLS then k := victim(offered); end;
      if k < SLOTS then
        assert !tags[k].lock & tags[k].state != FILLING "slot replaced while locked or filling";
        tags[k].state := FILLING;
        tags[k].brick := m;
        for w: Word do banks[k][w] := false; end;
        fills_requested := fills_requested + 1;
        blank(request);
        request.kind := FILL_REQUEST;
        request.slot := k;
        request.brick := m;
        send(tags_to_fill, request);
        rays[x].state := (fill_count != rays[x].count_t) ? READY : WAITING;
      elsif fills_requested > 0 then
        rays[x].state := WAITING;
      else
        rays[x].state := READY;
      end;
    end;
    if holder = x & k < SLOTS then tags[k].lock := true; end;

  else
    rays[x].missed := false;
    rays[x].completed := true;
    if ends then
      rays[x].state := FREE;
      undefine rays[x].need;
    else
      rays[x].state := READY;
      rays[x].choosing := true;
    end;

    -- token pass, round robin after the holder
    if token_held & holder = x then
      for j: Slot do tags[j].lock := false; end;
      next_holder := RAYS;
      for step := 1 to RAYS-1 do
        if next_holder = RAYS & rays[(x + step) % RAYS].missed then
          next_holder := (x + step) % RAYS;
        end;
      end;
      if next_holder = RAYS then
        token_held := false;
        undefine holder;
      else
        holder := next_holder;
      end;
    end;
  end;
  undefine rays[x].missing;
  undefine rays[x].count_t;
end;
end;

ruleset shape: Shape; b0: Brick; b1: Brick do
rule "next sample"
  rays[x].choosing & (shape = 2 -> b0 != b1) & (shape < 2 -> b0 = b1)
==>
begin
  undefine rays[x].need;
  if shape >= 1 then rays[x].need[0] := b0; end;
  if shape = 2 then rays[x].need[1] := b1; end;
  rays[x].choosing := false;
  rays[x].completed := false;
end;
end;
end;

-- loop: wake-up from the tags

rule "loop receives"
  tags_to_loop.full
==>
var m: Message;
begin
  take(tags_to_loop, m);
  if m.kind != WAKE_UP then error "loop gets a message it does not expect"; end;
  for x: Ray do
    if rays[x].state = WAITING then rays[x].state := READY; end;
  end;
end;

-- tags: words and completions from the fill unit

rule "tags receive from the fill unit"
  fill_to_tags.full & !tags_to_loop.full
==>
var m: Message; wake: Message;
begin
  take(fill_to_tags, m);
  if m.kind != FILL_WORD then error "tags get a message they do not expect"; end;
  assert tags[m.slot].state = FILLING & tags[m.slot].brick = m.brick "fill word for a slot it does not own";
  banks[m.slot][m.word] := true;
  if m.completes then
    for w: Word do assert banks[m.slot][w] "slot valid before every word is written"; end;
    tags[m.slot].state := VALID;
    fill_count := (fill_count + 1) % 2;
    fills_requested := fills_requested - 1;
    blank(wake);
    wake.kind := WAKE_UP;
    send(tags_to_loop, wake);
  end;
end;

-- fill unit

rule "fill unit takes a request"
  tags_to_fill.full
==>
var m: Message;
begin
  take(tags_to_fill, m);
  switch m.kind
  case FILL_REQUEST:
    assert fills_outstanding < MAX_FILLS "fill request with every fill outstanding";
    fills[fills_outstanding].slot := m.slot;
    fills[fills_outstanding].brick := m.brick;
    fills[fills_outstanding].next_word := 0;
    fills_outstanding := fills_outstanding + 1;
  else
    error "fill unit gets a message it does not expect";
  end;
end;

-- bursts return in order, so only the oldest fill sends words, one at a time
rule "fill unit sends a word"
  fills_outstanding > 0 & !fill_to_tags.full
==>
var m: Message;
begin
  blank(m);
  m.kind := FILL_WORD;
  m.slot := fills[0].slot;
  m.brick := fills[0].brick;
  m.word := fills[0].next_word;
  m.completes := fills[0].next_word = WORDS-1;
  send(fill_to_tags, m);
  if m.completes then
    for i := 0 to MAX_FILLS-2 do fills[i] := fills[i+1]; end;
    undefine fills[MAX_FILLS-1];
    fills_outstanding := fills_outstanding - 1;
  else
    fills[0].next_word := fills[0].next_word + 1;
  end;
end;

-- commands

rule "command arrives"
  !command_pending & !command_running
==>
begin
  command_pending := true;
end;

rule "invalidate"
  command_pending & loop_idle() & fill_idle()
==>
begin
  for k: Slot do
    assert tags[k].state != FILLING "invalidate with a fill outstanding";
    tags[k].state := INVALID;
    undefine tags[k].brick;
    tags[k].lock := false;
    for w: Word do banks[k][w] := false; end;
  end;
  token_held := false;
  undefine holder;
  command_pending := false;
  command_running := true;
end;

rule "command done"
  command_running
==>
begin
  command_running := false;
end;

startstate
begin
  for x: Ray do
    rays[x].state := FREE;
    undefine rays[x].need;
    rays[x].choosing := false;
    rays[x].missed := false;
    undefine rays[x].stage;
    undefine rays[x].missing;
    undefine rays[x].count_t;
    rays[x].completed := false;
  end;
  for k: Slot do
    tags[k].state := INVALID;
    undefine tags[k].brick;
    tags[k].lock := false;
    for w: Word do banks[k][w] := false; end;
  end;
  fill_count := 0;
  fills_requested := 0;
  token_held := false;
  undefine holder;
  undefine fills;
  fills_outstanding := 0;
  command_pending := false;
  command_running := false;
  tags_to_loop.full := false;
  undefine tags_to_loop.message;
  tags_to_fill.full := false;
  undefine tags_to_fill.message;
  fill_to_tags.full := false;
  undefine fill_to_tags.message;
end;

-- properties

invariant "one slot per brick"
  forall i: Slot do forall j: Slot do
    i != j & tags[i].state != INVALID & tags[j].state != INVALID -> tags[i].brick != tags[j].brick
  end end;

invariant "locks only while a token is held"
  !token_held -> forall k: Slot do !tags[k].lock end;

invariant "locks only on bricks the holder's sample needs"
  forall k: Slot do
    tags[k].lock ->
      tags[k].state != INVALID
      & exists c: Corner do
          !isundefined(rays[holder].need[c]) & rays[holder].need[c] = tags[k].brick
        end
  end;

ruleset x: Ray do
  liveness "every ray completes a sample" rays[x].state = FREE | rays[x].completed;
end;
