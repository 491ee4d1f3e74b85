const
  WORDS: 4;
  HIT_MODULUS: 4;
  WRITE_STAGE: 5;
  CYCLE_LIMIT: 15;

  -- merges are taken up to and including the hit-add stage t+4
  LAST_MERGE_STAGE: 4;

  -- a sweep step whose word is in flight merges instead of reading
  SWEEP_MERGES: true;

type
  word_t: 0..WORDS-1;
  arrival_t: 0..WORDS;
  stage_t: 1..WRITE_STAGE;
  find_t: 0..WRITE_STAGE;
  hits_t: 0..HIT_MODULUS-1;
  cycles_t: 0..CYCLE_LIMIT;
  grant_t: enum { none, increment, readout, sweep };

  -- a read-modify-write entry of the in-flight table
  entry_t: record
    valid: boolean;
    word: word_t;
    hits: hits_t;
    decay: boolean;
    last: boolean;
    data_hits: hits_t;
    data_decays: boolean;
    data_version: boolean;
  end;

var
  parity: 0..1;
  pipe: array [stage_t] of entry_t;

  -- bank contents, counted against the requests taken for each word, so 0 when nothing is owed
  mem_hits: array [word_t] of hits_t;
  mem_decays: array [word_t] of boolean;
  mem_version: array [word_t] of boolean;

  -- increment queue head
  inc_valid: boolean;
  inc_word: word_t;

  -- sweep
  epoch_pending: boolean;
  sweep_word: word_t;
  sweep_passed: boolean;
  sweep_started: boolean;
  sweep_cycles: cycles_t;
  sweep_alone: boolean;
  sweep_merged: boolean;

function bank(w: word_t): 0..1;
begin
  return w % 2;
end;

function in_flight(w: word_t): find_t;
var stage: find_t;
begin
  stage := 0;
  for k: stage_t do
    if k <= LAST_MERGE_STAGE & stage = 0 then
      if pipe[k].valid then
        if pipe[k].word = w then stage := k; end;
      end;
    end;
  end;
  return stage;
end;

function pending_hits(w: word_t): hits_t;
var sum: hits_t;
begin
  sum := 0;
  for k: stage_t do
    if pipe[k].valid then
      if pipe[k].word = w then sum := (sum + pipe[k].hits) % HIT_MODULUS; end;
    end;
  end;
  return sum;
end;

function pending_decays(w: word_t): boolean;
var odd: boolean;
begin
  odd := false;
  for k: stage_t do
    if pipe[k].valid then
      if pipe[k].word = w & pipe[k].decay then odd := !odd; end;
    end;
  end;
  return odd;
end;

-- taking a request for a word lowers every copy of that word's contents by one
procedure owe_hit(w: word_t);
begin
  mem_hits[w] := (mem_hits[w] + HIT_MODULUS - 1) % HIT_MODULUS;
  for k: stage_t do
    if pipe[k].valid then
      if pipe[k].word = w then
        pipe[k].data_hits := (pipe[k].data_hits + HIT_MODULUS - 1) % HIT_MODULUS;
      end;
    end;
  end;
end;

procedure owe_decay(w: word_t);
begin
  mem_decays[w] := !mem_decays[w];
  for k: stage_t do
    if pipe[k].valid then
      if pipe[k].word = w then
        pipe[k].data_decays := !pipe[k].data_decays;
      end;
    end;
  end;
end;

procedure clear_entry(var e: entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure end_epoch();
begin
  if sweep_alone then
    assert sweep_cycles <= WORDS + 5 "undisturbed sweep longer than its word count plus five";
    if !sweep_merged then
      assert sweep_cycles = WORDS + 4 "undisturbed sweep not exactly its word count plus four";
    end;
  end;

  -- decays of earlier words may still be in flight, but only in stage t+2 or later
  for k: stage_t do
    if k < WRITE_STAGE & pipe[k].valid then
      if pipe[k].decay & k < 2 then
        error "decay write more than three cycles after the epoch end";
      end;
    end;
  end;

  epoch_pending := false;
  undefine sweep_word;
  undefine sweep_passed;
  undefine sweep_started;
  undefine sweep_cycles;
  undefine sweep_alone;
  undefine sweep_merged;
end;

startstate "after the bank clear"
begin
  parity := 0;
  for k: stage_t do
    clear_entry(pipe[k]);
  end;
  for w: word_t do
    mem_hits[w] := 0;
    mem_decays[w] := false;
    mem_version[w] := false;
  end;
  inc_valid := false;
  undefine inc_word;
  epoch_pending := false;
  undefine sweep_word;
  undefine sweep_passed;
  undefine sweep_started;
  undefine sweep_cycles;
  undefine sweep_alone;
  undefine sweep_merged;
end;

ruleset arrival: arrival_t; readout_request: boolean; expiry: boolean; early: boolean do
  rule "clock cycle"
    -- the same-cycle merge choice only matters when the sweep meets the increment's grant
    !early | epoch_pending
  ==>
  var grant: grant_t;
      fresh: entry_t;
      stage: find_t;
      w: word_t;
      lost_slot: boolean;
      visit: boolean;
  begin
    grant := none;
    clear_entry(fresh);

    -- increment queue head
    if inc_valid then
      w := inc_word;
      stage := in_flight(w);
      if stage > 0 then
        pipe[stage].hits := (pipe[stage].hits + 1) % HIT_MODULUS;
        owe_hit(w);
        inc_valid := false;
        undefine inc_word;
      elsif bank(w) = parity then
        grant := increment;
        fresh.valid := true;
        fresh.word := w;
        fresh.hits := 1 % HIT_MODULUS;
        fresh.decay := false;
        fresh.last := false;
        owe_hit(w);
        inc_valid := false;
        undefine inc_word;
      end;
    end;

    -- readout takes a free read slot of this cycle's bank
    if grant = none & readout_request then
      grant := readout;
    end;

    -- sweep
    lost_slot := grant != none;
    visit := false;
    if epoch_pending & !sweep_passed then
      w := sweep_word;
      if SWEEP_MERGES then
        stage := in_flight(w);
      else
        stage := 0;
      end;
      if stage > 0 then
        if pipe[stage].decay then error "two decays merged into one entry"; end;
        pipe[stage].decay := true;
        if w = WORDS - 1 then pipe[stage].last := true; end;
        sweep_merged := true;
        visit := true;
      elsif SWEEP_MERGES & early & grant = increment & fresh.word = w then
        fresh.decay := true;
        if w = WORDS - 1 then fresh.last := true; end;
        sweep_merged := true;
        visit := true;
      elsif grant = none & bank(w) = parity then
        grant := sweep;
        fresh.valid := true;
        fresh.word := w;
        fresh.hits := 0;
        fresh.decay := true;
        fresh.last := w = WORDS - 1;
        visit := true;
      end;

      if visit then
        owe_decay(w);
        if !sweep_started then
          sweep_started := true;
          sweep_cycles := 0;
        end;
        if w = WORDS - 1 then
          sweep_passed := true;
        else
          sweep_word := w + 1;
        end;
      elsif lost_slot then
        sweep_alone := false;
      end;
    end;

    -- write issue, stage t+5
    if pipe[WRITE_STAGE].valid then
      w := pipe[WRITE_STAGE].word;
      if bank(w) = parity then error "write in its bank's read slot"; end;
      if pipe[WRITE_STAGE].data_version != mem_version[w] then
        error "write not based on the word's latest write";
      end;
      mem_hits[w] := pipe[WRITE_STAGE].data_hits;
      mem_decays[w] := pipe[WRITE_STAGE].data_decays;
      mem_version[w] := !mem_version[w];
      if pipe[WRITE_STAGE].last then end_epoch(); end;
    end;

    -- read data of this cycle's grant
    if fresh.valid then
      w := fresh.word;
      fresh.data_hits := mem_hits[w];
      fresh.data_decays := mem_decays[w];
      fresh.data_version := mem_version[w];
    end;

    -- advance one stage, the hit-add stage forms the word to write
    for k := WRITE_STAGE to 2 by -1 do
      if pipe[k-1].valid then
        pipe[k] := pipe[k-1];
      else
        clear_entry(pipe[k]);
      end;
    end;
    if pipe[WRITE_STAGE].valid then
      pipe[WRITE_STAGE].data_hits := (pipe[WRITE_STAGE].data_hits + pipe[WRITE_STAGE].hits) % HIT_MODULUS;
      pipe[WRITE_STAGE].data_decays := pipe[WRITE_STAGE].data_decays != pipe[WRITE_STAGE].decay;
    end;
    pipe[1] := fresh;
    parity := 1 - parity;

    -- a word with nothing in flight needs no version
    for v: word_t do
      if !exists k: stage_t do pipe[k].valid & pipe[k].word = v end then
        mem_version[v] := false;
      end;
    end;

    -- epoch length, counted while nothing else takes the slots
    if epoch_pending then
      if sweep_started & sweep_alone then
        if sweep_cycles < CYCLE_LIMIT then sweep_cycles := sweep_cycles + 1; end;
      elsif sweep_started then
        undefine sweep_cycles;
      end;
    end;

    -- inputs for the next cycle
    if !inc_valid & arrival < WORDS then
      inc_valid := true;
      inc_word := arrival;
    end;
    if expiry & !epoch_pending then
      epoch_pending := true;
      sweep_word := 0;
      sweep_passed := false;
      sweep_started := false;
      undefine sweep_cycles;
      sweep_alone := true;
      sweep_merged := false;
    end;
  end;
end;

invariant "one entry per word"
  forall i: stage_t do forall j: stage_t do
    (i < j & pipe[i].valid & pipe[j].valid) -> pipe[i].word != pipe[j].word
  end end;

invariant "every increment reaches its word"
  forall w: word_t do
    (mem_hits[w] + pending_hits(w)) % HIT_MODULUS = 0
  end;

invariant "one decay per sweep visit"
  forall w: word_t do
    mem_decays[w] = pending_decays(w)
  end;

liveness "every epoch ends"
  !epoch_pending;

liveness "every increment is taken"
  !inc_valid;
