-- Bank arbiter with shared grants and replay, two lanes and two banks, one rule per clock cycle

const
  LANES: 2;
  BANKS: 2;
  WORDS: 2;
  WINDOWS: 2;
  MAX_WAITING: 2;
  QUEUE_ENTRIES: 8;
  CANDIDATES: QUEUE_ENTRIES + 2 * LANES;

  -- cycles from issue until both pixels are in the lane
  BOUND: 3;

  -- replay policy
  OLDEST_FIRST: true;
  KEEP_GRANTED: true;

  -- evaluations whose two pixels need two words of one bank
  SAME_BANK_PAIRS: true;

  -- read stage in which the crossbar samples the capture register
  XBAR_STAGE: 2;

  -- faults, each set by one of the failing runs
  SHARE: true;
  DROP_SHARED_ENTRIES: true;
  NEW_FIRST: false;

type
  lane_t: 0..(LANES - 1);
  bank_t: scalarset(BANKS);
  word_t: scalarset(WORDS);
  window_t: scalarset(WINDOWS);
  pixel_t: 0..1;
  age_t: 0..(BOUND + 1);
  slot_t: 1..QUEUE_ENTRIES;
  queue_count_t: 0..QUEUE_ENTRIES;
  candidate_t: 1..CANDIDATES;
  candidate_count_t: 0..CANDIDATES;

  stage_t: enum { WAITING, READ1, READ2, KEPT };

  pixel_rec: record
    stage: stage_t;
    bank: bank_t;
    word: word_t;
  end;

  window_rec: record
    busy: boolean;
    pixel: array [pixel_t] of pixel_rec;
  end;

  entry_rec: record
    lane: lane_t;
    window: window_t;
    pixel: pixel_t;
  end;

  read_rec: record
    valid: boolean;
    word: word_t;
  end;

  request_rec: record
    valid: boolean;
    pixel: array [pixel_t] of pixel_rec;
  end;

  watch_rec: record
    active: boolean;
    lane: lane_t;
    window: window_t;
    age: age_t;
  end;

var
  lane: array [lane_t] of array [window_t] of window_rec;
  queue: array [slot_t] of entry_rec;
  queued: queue_count_t;
  sram: array [bank_t] of read_rec;
  capture: array [bank_t] of read_rec;
  pointer: array [bank_t] of lane_t;
  turn: lane_t;

  -- lane may issue in the next cycle (kept so that rule guards stay cheap)
  open: array [lane_t] of boolean;

  -- one evaluation, picked at its issue, whose age is counted
  watch: watch_rec;

-- lane bookkeeping

function waiting(l: lane_t; w: window_t): boolean;
begin
  return lane[l][w].busy &
         (lane[l][w].pixel[0].stage = WAITING | lane[l][w].pixel[1].stage = WAITING);
end;

function may_issue_now(l: lane_t): boolean;
var
  free: boolean;
  count: 0..WINDOWS;
begin
  free := false;
  count := 0;
  for w: window_t do
    if !lane[l][w].busy then
      free := true;
    end;
    if waiting(l, w) then
      count := count + 1;
    end;
  end;
  return free & count < MAX_WAITING;
end;

-- replay queue

function queue_holds(l: lane_t; w: window_t; p: pixel_t): queue_count_t;
var
  n: queue_count_t;
begin
  n := 0;
  for i: slot_t do
    if i <= queued then
      if queue[i].lane = l & queue[i].window = w & queue[i].pixel = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

procedure enqueue(x: entry_rec);
begin
  if queued < QUEUE_ENTRIES then
    queued := queued + 1;
    queue[queued] := x;
  end;
end;

startstate "idle"
begin
  undefine lane;
  for l: lane_t do
    for w: window_t do
      lane[l][w].busy := false;
    end;
  end;
  undefine queue;
  queued := 0;
  undefine sram;
  undefine capture;
  for b: bank_t do
    sram[b].valid := false;
    capture[b].valid := false;
    pointer[b] := 0;
  end;
  turn := 0;
  undefine watch;
  watch.active := false;
  for l: lane_t do
    open[l] := true;
  end;
end;

procedure clock(var request: array [lane_t] of request_rec; pick: 0..LANES);
var
  slot: array [lane_t] of window_t;

  candidates: candidate_count_t;
  from_queue: array [candidate_t] of boolean;
  who: array [candidate_t] of entry_rec;
  where: array [candidate_t] of pixel_rec;
  granted: array [candidate_t] of boolean;
  replay: array [lane_t] of array [window_t] of boolean;

  grant: array [bank_t] of read_rec;
  winner: array [bank_t] of candidate_count_t;
  first_lane: lane_t;
  l: lane_t;
  x: entry_rec;
begin
  -- new evaluations, each in a free window of its lane
  undefine slot;
  for l: lane_t do
    if request[l].valid then
      for w: window_t do
        if !lane[l][w].busy then
          slot[l] := w;
        end;
      end;
      for q: pixel_t do
        request[l].pixel[q].stage := WAITING;
      end;
    end;
  end;

  -- this cycle's requests: replays oldest first, then new pairs in a lane order that rotates every cycle
  candidates := 0;
  undefine who;
  undefine where;
  undefine from_queue;
  if !NEW_FIRST then
    for i: slot_t do
      if i <= queued then
        candidates := candidates + 1;
        from_queue[candidates] := true;
        who[candidates] := queue[i];
        where[candidates] := lane[queue[i].lane][queue[i].window].pixel[queue[i].pixel];
      end;
    end;
  end;
  for k: lane_t do
    l := (turn + k) % LANES;
    if request[l].valid then
      for q: pixel_t do
        candidates := candidates + 1;
        from_queue[candidates] := false;
        who[candidates].lane := l;
        who[candidates].window := slot[l];
        who[candidates].pixel := q;
        where[candidates] := request[l].pixel[q];
      end;
    end;
  end;
  if NEW_FIRST then
    for i: slot_t do
      if i <= queued then
        candidates := candidates + 1;
        from_queue[candidates] := true;
        who[candidates] := queue[i];
        where[candidates] := lane[queue[i].lane][queue[i].window].pixel[queue[i].pixel];
      end;
    end;
  end;

  -- each bank reads one word: that of its first request, or of the lane its pointer names
  for i: candidate_t do
    granted[i] := false;
  end;
  for b: bank_t do
    undefine grant[b];
    grant[b].valid := false;
    winner[b] := 0;
    if OLDEST_FIRST then
      for i: candidate_t do
        if winner[b] = 0 & i <= candidates then
          if where[i].bank = b then
            winner[b] := i;
          end;
        end;
      end;
    else
      for k: lane_t do
        first_lane := (pointer[b] + k) % LANES;
        for i: candidate_t do
          if winner[b] = 0 & i <= candidates then
            if where[i].bank = b & who[i].lane = first_lane then
              winner[b] := i;
            end;
          end;
        end;
      end;
    end;
    if winner[b] != 0 then
      grant[b].valid := true;
      grant[b].word := where[winner[b]].word;
      if !OLDEST_FIRST then
        pointer[b] := (who[winner[b]].lane + 1) % LANES;
      end;
    end;
  end;

  -- every request to a word being read shares it
  for i: candidate_t do
    if i <= candidates then
      if grant[where[i].bank].valid & grant[where[i].bank].word = where[i].word then
        granted[i] := SHARE | winner[where[i].bank] = i;
        assert granted[i] "request to the word being read left waiting";
      end;
    end;
  end;

  -- without kept pixels an evaluation that lost any pixel gives back all it won
  for l: lane_t do
    for w: window_t do
      replay[l][w] := false;
    end;
  end;
  if !KEEP_GRANTED then
    for i: candidate_t do
      if i <= candidates then
        if !granted[i] then
          replay[who[i].lane][who[i].window] := true;
        end;
      end;
    end;
  end;

  -- crossbar takes each byte from its bank's capture register
  for l: lane_t do
    for w: window_t do
      if lane[l][w].busy then
        for q: pixel_t do
          if lane[l][w].pixel[q].stage = READ2 |
             (lane[l][w].pixel[q].stage = READ1 & XBAR_STAGE = 1) then
            assert capture[lane[l][w].pixel[q].bank].valid &
                   capture[lane[l][w].pixel[q].bank].word = lane[l][w].pixel[q].word
                   "lane got another word's data";
            lane[l][w].pixel[q].stage := KEPT;
            undefine lane[l][w].pixel[q].bank;
            undefine lane[l][w].pixel[q].word;
          elsif lane[l][w].pixel[q].stage = READ1 then
            lane[l][w].pixel[q].stage := READ2;
          end;
        end;
      end;
    end;
  end;

  -- granted pixels start their read
  for i: candidate_t do
    if i <= candidates then
      x := who[i];
      if granted[i] & !replay[x.lane][x.window] then
        if from_queue[i] then
          lane[x.lane][x.window].pixel[x.pixel].stage := READ1;
        else
          request[x.lane].pixel[x.pixel].stage := READ1;
        end;
      end;
    end;
  end;

  -- replay queue keeps the losers in age order, new ones in lane order
  undefine queue;
  queued := 0;
  for i: candidate_t do
    if i <= candidates then
      x := who[i];
      if from_queue[i] &
         (!granted[i] | replay[x.lane][x.window] |
          (!DROP_SHARED_ENTRIES & winner[where[i].bank] != i)) then
        enqueue(x);
      end;
    end;
  end;
  for k: lane_t do
    for i: candidate_t do
      if i <= candidates then
        x := who[i];
        if !from_queue[i] & x.lane = k & (!granted[i] | replay[x.lane][x.window]) then
          enqueue(x);
        end;
      end;
    end;
  end;

  -- a window is done once both its pixels are in the lane
  for l: lane_t do
    for w: window_t do
      if lane[l][w].busy then
        if lane[l][w].pixel[0].stage = KEPT & lane[l][w].pixel[1].stage = KEPT then
          undefine lane[l][w];
          lane[l][w].busy := false;
        end;
      end;
    end;
    if request[l].valid then
      lane[l][slot[l]].busy := true;
      lane[l][slot[l]].pixel := request[l].pixel;
    end;
  end;

  -- age of the watched evaluation
  if watch.active then
    if !lane[watch.lane][watch.window].busy then
      undefine watch;
      watch.active := false;
    elsif watch.age <= BOUND then
      watch.age := watch.age + 1;
    end;
  end;
  if pick != 0 then
    watch.active := true;
    watch.lane := pick - 1;
    watch.window := slot[pick - 1];
    watch.age := 1;
  end;

  -- bank read pipeline
  for b: bank_t do
    capture[b] := sram[b];
    sram[b] := grant[b];
  end;

  turn := (turn + 1) % LANES;
  for k: lane_t do
    open[k] := may_issue_now(k);
  end;
end;

function pair_allowed(bank_a: bank_t; word_a: word_t; bank_b: bank_t; word_b: word_t): boolean;
begin
  return SAME_BANK_PAIRS | bank_a != bank_b | word_a = word_b;
end;

function may_watch(pick: 0..LANES; issue0: boolean; issue1: boolean): boolean;
begin
  return pick = 0 | (!watch.active & ((pick = 1 & issue0) | (pick = 2 & issue1)));
end;

procedure set_request(var request: request_rec; bank_a: bank_t; word_a: word_t;
                      bank_b: bank_t; word_b: word_t);
begin
  request.valid := true;
  request.pixel[0].bank := bank_a;
  request.pixel[0].word := word_a;
  request.pixel[1].bank := bank_b;
  request.pixel[1].word := word_b;
end;

-- one rule per clock cycle, with the new evaluations of both lanes as its parameters

ruleset bank_a0: bank_t; word_a0: word_t; bank_b0: bank_t; word_b0: word_t;
        bank_a1: bank_t; word_a1: word_t; bank_b1: bank_t; word_b1: word_t;
        pick: 0..LANES do
rule "both lanes issue"
  open[0] & open[1] & may_watch(pick, true, true) &
  pair_allowed(bank_a0, word_a0, bank_b0, word_b0) &
  pair_allowed(bank_a1, word_a1, bank_b1, word_b1)
==>
var
  request: array [lane_t] of request_rec;
begin
  undefine request;
  set_request(request[0], bank_a0, word_a0, bank_b0, word_b0);
  set_request(request[1], bank_a1, word_a1, bank_b1, word_b1);
  clock(request, pick);
end;
end;

ruleset l: lane_t; bank_a: bank_t; word_a: word_t; bank_b: bank_t; word_b: word_t;
        pick: 0..LANES do
rule "one lane issues"
  open[l] & may_watch(pick, l = 0, l = 1) &
  pair_allowed(bank_a, word_a, bank_b, word_b)
==>
var
  request: array [lane_t] of request_rec;
begin
  undefine request;
  request[0].valid := false;
  request[1].valid := false;
  set_request(request[l], bank_a, word_a, bank_b, word_b);
  clock(request, pick);
end;
end;

rule "no lane issues"
  true
==>
var
  request: array [lane_t] of request_rec;
begin
  undefine request;
  request[0].valid := false;
  request[1].valid := false;
  clock(request, 0);
end;

invariant "every waiting pixel sits in the replay queue once"
  forall l: lane_t do
    forall w: window_t do
      forall q: pixel_t do
        !lane[l][w].busy |
        (lane[l][w].pixel[q].stage = WAITING -> queue_holds(l, w, q) = 1) &
        (lane[l][w].pixel[q].stage != WAITING -> queue_holds(l, w, q) = 0)
      end
    end
  end;

invariant "every evaluation has both pixels within the bound"
  !watch.active | watch.age <= BOUND;
