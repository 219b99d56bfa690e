-- Cycle-level model of the march loop against the volume cache tags

const
  RAYS: 2;
  SLOTS: 2;
  BRICKS: 3;
  MAX_FILLS: 2;
  BURST_QUEUE: 2;
  WORDS: 2;
  OUT_DEPTH: 1;
  COUNT_MODULUS: 2;

  -- Three is the most that either run reaches. A request port that is busy in the cycle
  -- after each request lets the other ray's requests push the holder to four.
  HOLDER_MISS_LIMIT: 3;

  -- rumur's liveness pass is single-threaded, so the wider run sets this false
  CHECK_LIVENESS: true;

  -- stage registers after I; the sample chosen at I enters T on the next cycle
  STAGE_T: 1;
  STAGE_R: 2;
  STAGE_W: 3;

type
  Ray: 0..RAYS-1;
  Slot: 0..SLOTS-1;
  Brick: scalarset(BRICKS);
  Word: 0..WORDS-1;
  Corner: 0..1;
  Stage: STAGE_T..STAGE_W;
  FillCount: 0..COUNT_MODULUS-1;
  Shape: 0..2;

  RayState: enum { FREE, READY, ISSUED, WAITING, FINISHING };
  TagState: enum { INVALID, FILLING, VALID };
  EntryKind: enum { EMPTY, SAMPLE, BUBBLE };
  WordState: enum { NO_WORD, WORD_READY, WORD_IN_LOOP };

  -- need[k] undefined: corner k needs no brick (skip sample or outside the volume)
  RayContext: record
    state: RayState;
    need: array [Corner] of Brick;
    choosing: boolean;
    missed: boolean;
  end;

  Tag: record
    state: TagState;
    brick: Brick;
    lock: boolean;
    age: Slot;
  end;

  -- count_t and missing are written at T
  Entry: record
    kind: EntryKind;
    ray: Ray;
    count_t: FillCount;
    missing: Brick;
  end;

  Fill: record
    slot: Slot;
    brick: Brick;
    next_word: Word;
  end;

  Loop: record
    rays: array [Ray] of RayContext;
    tags: array [Slot] of Tag;
    banks: array [Slot] of array [Word] of boolean;
    pipe: array [Stage] of Entry;
    fills: array [0..MAX_FILLS-1] of Fill;
    fills_outstanding: 0..MAX_FILLS;
    addresses_taken: 0..MAX_FILLS;
    address_valid: boolean;
    word: WordState;
    fill_count: FillCount;
    completed: array [Ray] of boolean;
    token_held: boolean;
    holder: Ray;
    holder_misses: 0..HOLDER_MISS_LIMIT;
    last_issued: Ray;
    credits: 0..OUT_DEPTH;
    command_pending: boolean;
    loop_idle: boolean;
  end;

var
  s: Loop;

-- helpers

function slot_of(t: array [Slot] of Tag; b: Brick): 0..SLOTS;
begin
  for k: Slot do
    if t[k].state != INVALID & t[k].brick = b then return k; end;
  end;
  return SLOTS;
end;

procedure touch(var t: array [Slot] of Tag; k: Slot);
begin
  for j: Slot do
    if t[j].age < t[k].age then t[j].age := t[j].age + 1; end;
  end;
  t[k].age := 0;
end;

-- Invalid slot with the lowest index, else the least recently used unlocked valid slot.
-- Locks come from the next state, so a slot that the holder hits at T in this cycle is
-- not replaced at W; otherwise its lock would land on the new brick.
function victim(t: array [Slot] of Tag; locks: array [Slot] of Tag): 0..SLOTS;
var best: 0..SLOTS;
begin
  for k: Slot do
    if t[k].state = INVALID then return k; end;
  end;
  best := SLOTS;
  for k: Slot do
    if t[k].state = VALID & !locks[k].lock then
      if best = SLOTS then best := k;
      elsif t[k].age > t[best].age then best := k;
      end;
    end;
  end;
  return best;
end;

function samples_of(l: Loop; x: Ray): 0..STAGE_W;
var count: 0..STAGE_W;
begin
  count := 0;
  for j: Stage do
    if l.pipe[j].kind = SAMPLE & l.pipe[j].ray = x then count := count + 1; end;
  end;
  return count;
end;

procedure clear_entry(var e: Entry);
begin
  e.kind := EMPTY;
  undefine e.ray;
  undefine e.count_t;
  undefine e.missing;
end;

-- the bricks of a ray's next sample are chosen by a rule of their own before the next cycle
procedure new_sample(var r: RayContext);
begin
  undefine r.need;
  r.choosing := true;
end;

ruleset x: Ray; shape: Shape; b0: Brick; b1: Brick do
rule "next sample"
  s.rays[x].choosing & (shape = 2 -> b0 != b1) & (shape < 2 -> b0 = b1)
==>
begin
  if shape >= 1 then s.rays[x].need[0] := b0; end;
  if shape = 2 then s.rays[x].need[1] := b1; end;
  s.rays[x].choosing := false;
end;
end;

-- fill places and the request handshake

-- the last fill place is kept for the token holder
function fill_place_free(l: Loop; holder: boolean): boolean;
begin
  if holder then return l.fills_outstanding < MAX_FILLS; end;
  return l.fills_outstanding < MAX_FILLS - 1;
end;

-- A burst leaves the queue with its last beat, before its fill completes at T, so the
-- queue never holds more bursts than there are filling slots.
function bursts_queued(l: Loop): 0..MAX_FILLS;
begin
  if l.fills_outstanding > 0 & l.word != NO_WORD & l.fills[0].next_word = WORDS-1 then
    return l.fills_outstanding - 1;
  end;
  return l.fills_outstanding;
end;

function request_free(l: Loop): boolean;
begin
  return bursts_queued(l) < BURST_QUEUE;
end;

-- guards on the free inputs, so that every rule instance is one distinct cycle

function word_completes(l: Loop): boolean;
begin
  return l.pipe[STAGE_T].kind = BUBBLE & l.fills[0].next_word = WORDS-1;
end;

function w_completes(l: Loop): boolean;
begin
  return l.pipe[STAGE_W].kind = SAMPLE & isundefined(l.pipe[STAGE_W].missing);
end;

function intake_possible(l: Loop): boolean;
begin
  return !l.command_pending & exists x: Ray do l.rays[x].state = FREE end;
end;

-- one clock cycle; every stage reads s and writes n

ruleset
  address_ready: boolean; beat: boolean; credit_return: boolean;
  command: boolean; ray_valid: boolean; ray_ends: boolean
do
rule "clock"
  (forall x: Ray do !s.rays[x].choosing end)
  & (ray_ends -> w_completes(s))
  & (ray_valid -> intake_possible(s))
  & (address_ready -> s.address_valid)
  & (beat -> s.word = NO_WORD & s.addresses_taken > 0)
  & (credit_return -> s.credits < OUT_DEPTH)
  & (command -> !s.command_pending)
==>
var
  n: Loop;
  at_t: Entry;
  at_w: Entry;
  r: Ray;
  k: 0..SLOTS;
  m: Brick;
  free_ray: 0..RAYS;
  next_holder: 0..RAYS;
  chosen: 0..RAYS;
  completion: boolean;
  idle: boolean;
begin
  n := s;
  for x: Ray do n.completed[x] := false; end;
  completion := false;

  -- T: tag compare and bank read, or a fill word written in a bubble
  at_t := s.pipe[STAGE_T];
  if at_t.kind = SAMPLE then
    r := at_t.ray;
    at_t.count_t := s.fill_count;
    undefine at_t.missing;
    for c: Corner do
      if !isundefined(s.rays[r].need[c]) then
        m := s.rays[r].need[c];
        k := slot_of(s.tags, m);
        if k < SLOTS & s.tags[k].state = VALID then
          for w: Word do
            assert s.banks[k][w] "sample reads another brick";
          end;
          touch(n.tags, k);
          if s.token_held & s.holder = r then n.tags[k].lock := true; end;
        elsif isundefined(at_t.missing) then
          at_t.missing := m;
        end;
      end;
    end;
  elsif at_t.kind = BUBBLE then
    assert s.word = WORD_IN_LOOP "bubble with no fill word";
    assert s.fills_outstanding > 0 "bank write with no fill";
    k := s.fills[0].slot;
    assert s.tags[k].state = FILLING & s.tags[k].brick = s.fills[0].brick
      "fill word for a slot it does not own";
    n.banks[k][s.fills[0].next_word] := true;
    n.word := NO_WORD;
    if s.fills[0].next_word = WORDS-1 then
      completion := true;
      n.tags[k].state := VALID;

      -- The completed slot becomes the most recent, so that the rays it wakes find it
      -- still there.
      touch(n.tags, k);
      n.fill_count := (s.fill_count + 1) % COUNT_MODULUS;
      for x: Ray do
        if s.rays[x].state = WAITING then n.rays[x].state := READY; end;
      end;
      for j := 0 to MAX_FILLS-2 do n.fills[j] := s.fills[j+1]; end;
      undefine n.fills[MAX_FILLS-1];
      n.fills_outstanding := s.fills_outstanding - 1;
      n.addresses_taken := s.addresses_taken - 1;
    else
      n.fills[0].next_word := s.fills[0].next_word + 1;
    end;
    clear_entry(at_t);
  end;

  -- W: write-back, allocation, token and credits
  at_w := s.pipe[STAGE_W];
  if at_w.kind = SAMPLE then
    r := at_w.ray;
    assert s.rays[r].state = ISSUED "sample at W for a ray not issued";
    if !isundefined(at_w.missing) then
      m := at_w.missing;
      n.rays[r].missed := true;
      if !s.token_held then
        n.token_held := true;
        n.holder := r;
        n.holder_misses := 0;
      end;
      if n.holder = r then
        if n.holder_misses = HOLDER_MISS_LIMIT then
          error "token holder keeps missing";
        end;
        n.holder_misses := n.holder_misses + 1;
      end;

      -- A fill that completes at T in this cycle counts as a moved fill count, so a
      -- ray that W sends to waiting on that slot is not left asleep.
      k := slot_of(s.tags, m);
      if k < SLOTS & s.tags[k].state = VALID then
        n.rays[r].state := READY;
      elsif k < SLOTS then
        if s.fill_count != at_w.count_t | completion then
          n.rays[r].state := READY;
        else
          n.rays[r].state := WAITING;
        end;
      else
        if fill_place_free(s, n.holder = r) & request_free(s) then k := victim(s.tags, n.tags); end;
        if k < SLOTS then
          assert !n.tags[k].lock & s.tags[k].state != FILLING "slot replaced while locked or filling";
          n.tags[k].state := FILLING;
          n.tags[k].brick := m;
          for w: Word do n.banks[k][w] := false; end;
          touch(n.tags, k);
          n.fills[n.fills_outstanding].slot := k;
          n.fills[n.fills_outstanding].brick := m;
          n.fills[n.fills_outstanding].next_word := 0;
          n.fills_outstanding := n.fills_outstanding + 1;
          if s.fill_count != at_w.count_t | completion then
            n.rays[r].state := READY;
          else
            n.rays[r].state := WAITING;
          end;
        elsif n.fills_outstanding > 0 then
          n.rays[r].state := WAITING;
        else
          n.rays[r].state := READY;
        end;
      end;
      if n.holder = r & k < SLOTS then n.tags[k].lock := true; end;

    elsif ray_ends & s.credits = 0 then
      -- no output credit: written back unchanged and retried, token and missed untouched
      n.rays[r].state := READY;

    else
      n.rays[r].missed := false;
      n.completed[r] := true;
      if ray_ends then
        n.credits := s.credits - 1;
        n.rays[r].state := FINISHING;
      else
        n.rays[r].state := READY;
        new_sample(n.rays[r]);
      end;

      -- token passes round robin after the holder
      if s.token_held & s.holder = r then
        for j: Slot do n.tags[j].lock := false; end;
        next_holder := RAYS;
        for step := 1 to RAYS-1 do
          if next_holder = RAYS & n.rays[(r + step) % RAYS].missed then
            next_holder := (r + step) % RAYS;
          end;
        end;
        if next_holder = RAYS then
          n.token_held := false;
          undefine n.holder;
          undefine n.holder_misses;
        else
          n.holder := next_holder;
          n.holder_misses := 0;
        end;
      end;
    end;
  end;

  -- pipeline advance
  n.pipe[STAGE_W] := s.pipe[STAGE_R];
  n.pipe[STAGE_R] := at_t;

  -- I: a fill word takes a bubble ahead of every ready ray
  clear_entry(n.pipe[STAGE_T]);
  if s.word = WORD_READY then
    n.pipe[STAGE_T].kind := BUBBLE;
    n.word := WORD_IN_LOOP;
  else
    chosen := RAYS;
    for step := 1 to RAYS do
      if chosen = RAYS & s.rays[(s.last_issued + step) % RAYS].state = READY then
        chosen := (s.last_issued + step) % RAYS;
      end;
    end;
    if chosen < RAYS then
      n.pipe[STAGE_T].kind := SAMPLE;
      n.pipe[STAGE_T].ray := chosen;
      n.rays[chosen].state := ISSUED;
      n.last_issued := chosen;
    end;
  end;

  -- address register loads the oldest request not yet sent once it is empty
  if s.address_valid & address_ready then
    n.addresses_taken := n.addresses_taken + 1;
    n.address_valid := false;
  elsif !s.address_valid & s.addresses_taken < s.fills_outstanding then
    n.address_valid := true;
  end;

  -- fill unit offers the head fill's next word
  if beat then n.word := WORD_READY; end;

  -- intake into the lowest free ray
  if ray_valid then
    free_ray := RAYS;
    for x: Ray do
      if free_ray = RAYS & s.rays[x].state = FREE then free_ray := x; end;
    end;
    n.rays[free_ray].state := READY;
    n.rays[free_ray].missed := false;
    new_sample(n.rays[free_ray]);
  end;

  -- finishing rays hand their pixel to the hit unit and free the slot
  for x: Ray do
    if s.rays[x].state = FINISHING then
      n.rays[x].state := FREE;
      undefine n.rays[x].need;
    end;
  end;

  if credit_return then n.credits := n.credits + 1; end;

  -- commands wait for an empty loop and no fill outstanding
  if s.command_pending & s.loop_idle & s.fills_outstanding = 0 then
    for x: Ray do
      assert s.rays[x].state = FREE "command runs with a ray in flight";
    end;
    for j: Stage do
      assert s.pipe[j].kind = EMPTY "command runs with the loop busy";
    end;
    for j: Slot do
      n.tags[j].state := INVALID;
      undefine n.tags[j].brick;
      for w: Word do n.banks[j][w] := false; end;
      n.tags[j].lock := false;
    end;
    n.token_held := false;
    undefine n.holder;
    undefine n.holder_misses;
    n.command_pending := false;
  end;
  if command then n.command_pending := true; end;

  -- loop_idle is registered from the next state, so a ray taken in by the intake
  -- in the cycle before req_sync rises holds the command off.
  idle := true;
  for x: Ray do
    if n.rays[x].state != FREE then idle := false; end;
  end;
  for j: Stage do
    if n.pipe[j].kind != EMPTY then idle := false; end;
  end;
  n.loop_idle := idle;

  s := n;
end;
end;

startstate
begin
  for x: Ray do
    s.rays[x].state := FREE;
    undefine s.rays[x].need;
    s.rays[x].choosing := false;
    s.rays[x].missed := false;
  end;
  for k: Slot do
    s.tags[k].state := INVALID;
    undefine s.tags[k].brick;
    s.tags[k].lock := false;
    s.tags[k].age := k;
    for w: Word do s.banks[k][w] := false; end;
  end;
  for j: Stage do clear_entry(s.pipe[j]); end;
  undefine s.fills;
  s.fills_outstanding := 0;
  s.addresses_taken := 0;
  s.address_valid := false;
  s.word := NO_WORD;
  s.fill_count := 0;
  for x: Ray do s.completed[x] := false; end;
  s.token_held := false;
  undefine s.holder;
  undefine s.holder_misses;
  s.last_issued := RAYS-1;
  s.credits := OUT_DEPTH;
  s.command_pending := false;
  s.loop_idle := true;
end;

-- properties

function fills_match_tags(l: Loop): boolean;
var owners: 0..MAX_FILLS;
begin
  for k: Slot do
    owners := 0;
    for i := 0 to MAX_FILLS-1 do
      if i < l.fills_outstanding then
        if l.fills[i].slot = k then
          if l.tags[k].state != FILLING then return false; end;
          if l.tags[k].brick != l.fills[i].brick then return false; end;
          owners := owners + 1;
        end;
      end;
    end;
    if l.tags[k].state = FILLING & owners != 1 then return false; end;
    if owners > 1 then return false; end;
  end;
  return true;
end;

invariant "issued rays have exactly one sample in the loop"
  forall x: Ray do
    (s.rays[x].state = ISSUED -> samples_of(s, x) = 1)
    & (s.rays[x].state != ISSUED -> samples_of(s, x) = 0)
  end;

invariant "one slot per brick"
  forall i: Slot do forall j: Slot do
    i != j & s.tags[i].state != INVALID & s.tags[j].state != INVALID -> s.tags[i].brick != s.tags[j].brick
  end end;

invariant "filling slots are exactly the outstanding fills, one each"
  fills_match_tags(s);

invariant "locks only while a token is held"
  !s.token_held -> forall k: Slot do !s.tags[k].lock end;

invariant "locks only on bricks the holder's sample needs"
  forall k: Slot do
    s.tags[k].lock ->
      s.tags[k].state != INVALID
      & exists c: Corner do
          !isundefined(s.rays[s.holder].need[c]) & s.rays[s.holder].need[c] = s.tags[k].brick
        end
  end;

invariant "token holder has missed"
  s.token_held -> s.rays[s.holder].missed;

invariant "addresses go out in order of the outstanding fills"
  s.addresses_taken + (s.address_valid ? 1 : 0) <= s.fills_outstanding;

invariant "waiting only with a fill outstanding"
  (exists x: Ray do s.rays[x].state = WAITING end) -> s.fills_outstanding > 0;

ruleset x: Ray do
  liveness "every ray completes a sample"
    !CHECK_LIVENESS | s.rays[x].state = FREE | s.completed[x];
end;
