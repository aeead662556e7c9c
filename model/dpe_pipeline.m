const
  PARK_DEPTH: 3;
  WAY_COUNT: 2;
  KEY_COUNT: 2;
  VPN_COUNT: 4;
  JOB_COUNT: 4;
  INTAKE_DEPTH: 2;
  SCENARIO_COUNT: 6;
  REVOKED_KEY: 0;
  WATCHDOG_LIMIT: 8;

  -- Switches for the counterexample runs, all true in the checked model
  ANCHOR_RULE: true;            -- victim choice skips the anchor's translations
  FILL_MERGE: true;             -- fill is a read-modify-write of the set (DR1)
  MARK_AT_FILL: true;           -- DR2 marking when the fill is written
  MARK_AT_EVERY_CLOSE: true;    -- the same marking when a group closes without a write
  COUNT_IN_TRANSIT: true;       -- admission counts the descriptor the last in_ready allowed
  MARK_ANSWERED: true;          -- revocation also marks walks answered but not yet installed

type
  Entry: 0..PARK_DEPTH-1;
  Way: 0..WAY_COUNT-1;
  Bank: 0..1;
  Key: 0..KEY_COUNT-1;
  Vpn: 0..VPN_COUNT-1;
  Job: 0..JOB_COUNT-1;
  JobCount: 0..JOB_COUNT;
  IntakeIndex: 0..INTAKE_DEPTH-1;
  IntakeCount: 0..INTAKE_DEPTH;
  EntryCount: 0..PARK_DEPTH;
  Watch: 0..WATCHDOG_LIMIT;
  AnswerChoice: 0..PARK_DEPTH;  -- PARK_DEPTH stands for no answer

  Descriptor: record
    key: Key;
    vpn: Vpn;                   -- first page
    cross: boolean;             -- second page is vpn + 1
  end;

  Stage: record
    valid: boolean;
    job: Job;
    replay: boolean;
    entry: Entry;               -- entry kept by a replay
    missed: boolean;
    miss_vpn: Vpn;              -- first page that missed
  end;

  EntryState: enum { ENTRY_FREE, ENTRY_WAIT, ENTRY_REPLAY, ENTRY_LOOKUP, ENTRY_NO_GROUP };

  ParkEntry: record
    state: EntryState;
    job: Job;
    group: Entry;
    failed: boolean;            -- revoked during its replay, dropped when it returns
    revoked: boolean;           -- checker: parked when the revocation was accepted
  end;

  GroupState: enum { GROUP_FREE, GROUP_REQUEST, GROUP_WALK, GROUP_ANSWERED, GROUP_FILL };

  Group: record
    state: GroupState;
    key: Key;
    vpn: Vpn;
    ok: boolean;
    stale: boolean;
    revoked: boolean;           -- checker: open when the revocation was accepted
  end;

  TagWay: record
    key: Key;
    vpn: Vpn;
  end;

  TagWord: array [Way] of TagWay;

  PickKind: enum { PICK_NONE, PICK_REPLAY, PICK_NEW };

  Pick: record
    kind: PickKind;
    entry: Entry;
  end;

  RevState: enum { REV_IDLE, REV_PENDING, REV_SWEEP, REV_CLEAR, REV_ACKED };

var
  -- WORKLOAD AND TOP
  jobs: array [Job] of Descriptor;
  revocation_allowed: boolean;
  sent: JobCount;
  departed: JobCount;
  ready_now: boolean;           -- in_ready in this cycle
  ready_last: boolean;          -- in_ready in the cycle before

  -- PIPELINE
  intake: array [IntakeIndex] of Job;
  intake_count: IntakeCount;
  tag_stage: Stage;             -- tag read issued at the last edge
  compare_stage: Stage;         -- compared, parks or leaves at the next edge

  -- PARKING BUFFER
  entries: array [Entry] of ParkEntry;
  groups: array [Entry] of Group;
  anchor: Entry;

  -- TRANSLATION CACHE, ONE SET A BANK
  tags: array [Bank] of TagWord;
  valid: array [Bank] of array [Way] of boolean;
  oldest: array [Bank] of Way;
  fill_word: TagWord;           -- set read by the fill in flight

  -- REVOCATION
  rev_state: RevState;

  -- CHECKER
  revoked_way: array [Bank] of array [Way] of boolean;
  watchdog: Watch;              -- rounds of walks with no packet leaving
  round: array [Entry] of boolean;
  started: boolean;

function bank_of(vpn: Vpn): Bank;
begin
  return vpn % 2;
end;

function page_vpn(job: Job; second: boolean): Vpn;
begin
  if second then
    return jobs[job].vpn + 1;
  end;
  return jobs[job].vpn;
end;

function matches(bank: Bank; w: Way; key: Key; vpn: Vpn): boolean;
begin
  return valid[bank][w] & tags[bank][w].key = key & tags[bank][w].vpn = vpn;
end;

function cached(key: Key; vpn: Vpn): boolean;
begin
  for w: Way do
    if matches(bank_of(vpn), w, key, vpn) then
      return true;
    end;
  end;
  return false;
end;

function needs_bank(job: Job; bank: Bank): boolean;
begin
  return bank_of(jobs[job].vpn) = bank | jobs[job].cross;
end;

function filling(): boolean;
begin
  return exists g: Entry do groups[g].state = GROUP_FILL end;
end;

-- Lookups wait from the acceptance until the sweep has read both banks
function sweeping(): boolean;
begin
  return rev_state = REV_PENDING | rev_state = REV_SWEEP;
end;

-- Bank read or written by the fill engine at the coming edge
function fill_owns(bank: Bank): boolean;
begin
  for g: Entry do
    if groups[g].state = GROUP_FILL then
      return bank_of(groups[g].vpn) = bank;
    end;
  end;
  if rev_state = REV_SWEEP then
    return false;
  end;
  for g: Entry do
    if groups[g].state = GROUP_ANSWERED then
      return groups[g].ok & !groups[g].stale & bank_of(groups[g].vpn) = bank;
    end;
  end;
  return false;
end;

function blocked(job: Job): boolean;
begin
  if sweeping() then
    return true;
  end;
  for b: Bank do
    if needs_bank(job, b) & fill_owns(b) then
      return true;
    end;
  end;
  return false;
end;

-- Replays come before new descriptors, and a blocked choice is not bypassed
function intake_pick(): Pick;
var
  choice: Pick;
begin
  choice.kind := PICK_NONE;
  undefine choice.entry;
  for e: Entry do
    if choice.kind = PICK_NONE & entries[e].state = ENTRY_REPLAY then
      choice.kind := PICK_REPLAY;
      choice.entry := e;
    end;
  end;
  if choice.kind = PICK_NONE & intake_count > 0 then
    choice.kind := PICK_NEW;
  end;

  if choice.kind = PICK_REPLAY then
    if blocked(entries[choice.entry].job) then
      choice.kind := PICK_NONE;
      undefine choice.entry;
    end;
  elsif choice.kind = PICK_NEW then
    if blocked(intake[0]) then
      choice.kind := PICK_NONE;
    end;
  end;
  return choice;
end;

function protected(bank: Bank; w: Way): boolean;
var
  job: Job;
begin
  if !ANCHOR_RULE | entries[anchor].state = ENTRY_FREE then
    return false;
  end;
  job := entries[anchor].job;
  return tags[bank][w].key = jobs[job].key
       & (tags[bank][w].vpn = jobs[job].vpn | (jobs[job].cross & tags[bank][w].vpn = jobs[job].vpn + 1));
end;

function has_victim(bank: Bank): boolean;
begin
  return exists w: Way do !valid[bank][w] | !protected(bank, w) end;
end;

function victim(bank: Bank): Way;
var
  w: Way;
begin
  for v: Way do
    if !valid[bank][v] then
      return v;
    end;
  end;
  w := oldest[bank];
  for i: Way do
    if !protected(bank, w) then
      return w;
    end;
    w := (w + 1) % WAY_COUNT;
  end;
  error "no way left for the fill";
end;

procedure clear_stage(var stage: Stage);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_entry(var entry: ParkEntry);
begin
  undefine entry;
  entry.state := ENTRY_FREE;
end;

procedure clear_group(var group: Group);
begin
  undefine group;
  group.state := GROUP_FREE;
end;

procedure job(index: Job; key: Key; vpn: Vpn; cross: boolean);
begin
  jobs[index].key := key;
  jobs[index].vpn := vpn;
  jobs[index].cross := cross;
end;

-- WORKLOADS

ruleset scenario: 1..SCENARIO_COUNT do
  startstate
  begin
    revocation_allowed := false;
    switch scenario
    case 1:
      -- page-crossing packets that share both sets
      job(0, 0, 0, true);
      job(1, 1, 0, true);
      job(2, 0, 2, true);
      job(3, 1, 2, true);
    case 2:
      -- misses on one page back to back
      job(0, 0, 0, false);
      job(1, 0, 0, false);
      job(2, 0, 0, false);
      job(3, 0, 1, false);
    case 3:
      -- miss burst past the parking depth
      job(0, 0, 0, false);
      job(1, 0, 1, false);
      job(2, 0, 2, false);
      job(3, 0, 3, false);
    case 4:
      -- four translations for one set
      job(0, 0, 0, false);
      job(1, 1, 0, false);
      job(2, 0, 2, false);
      job(3, 1, 2, false);
    case 5:
      -- crossing and single-page packets mixed, with a revocation
      job(0, 0, 1, true);
      job(1, 0, 0, true);
      job(2, 1, 1, false);
      job(3, 0, 2, false);
      revocation_allowed := true;
    case 6:
      -- revoked and surviving keys on one page, with a revocation
      job(0, 0, 0, false);
      job(1, 1, 0, false);
      job(2, 0, 0, false);
      job(3, 1, 0, true);
      revocation_allowed := true;
    end;

    sent := 0;
    departed := 0;
    ready_now := true;
    ready_last := true;
    undefine intake;
    intake_count := 0;
    clear_stage(tag_stage);
    clear_stage(compare_stage);
    for e: Entry do
      clear_entry(entries[e]);
      clear_group(groups[e]);
      round[e] := false;
    end;
    anchor := 0;
    undefine tags;
    for b: Bank do
      for w: Way do
        valid[b][w] := false;
        revoked_way[b][w] := false;
      end;
      oldest[b] := 0;
    end;
    undefine fill_word;
    rev_state := REV_IDLE;
    watchdog := 0;
    started := false;
  end;
end;

-- CLOCK EDGE

ruleset present: boolean; accept: boolean; answer: AnswerChoice; ok: boolean; revoke: boolean do
  rule "clock"
    departed < JOB_COUNT
    & (!present | (ready_last & sent < JOB_COUNT))
    & (!accept | exists g: Entry do groups[g].state = GROUP_REQUEST end)
    & (answer = PARK_DEPTH -> ok)
    & (answer != PARK_DEPTH -> groups[answer].state = GROUP_WALK)
    & (!revoke | (revocation_allowed & rev_state = REV_IDLE))
  ==>
  var
    next_entries: array [Entry] of ParkEntry;
    next_groups: array [Entry] of Group;
    next_tags: array [Bank] of TagWord;
    next_valid: array [Bank] of array [Way] of boolean;
    next_oldest: array [Bank] of Way;
    next_fill_word: TagWord;
    next_tag_stage: Stage;
    next_compare_stage: Stage;
    next_rev_state: RevState;
    next_revoked_way: array [Bank] of array [Way] of boolean;
    choice: Pick;
    closing: boolean;
    close_group: Entry;
    close_replay: boolean;
    close_marks: boolean;
    fill_bank: Bank;
    way: Way;
    slot: Entry;
    key: Key;
    vpn: Vpn;
    found: boolean;
    progress: boolean;
    free_count: EntryCount;
    new_count: 0..JOB_COUNT+1;
    space: 0..INTAKE_DEPTH+1;
  begin
    next_entries := entries;
    next_groups := groups;
    next_tags := tags;
    next_valid := valid;
    next_oldest := oldest;
    next_fill_word := fill_word;
    next_rev_state := rev_state;
    next_revoked_way := revoked_way;
    closing := false;
    progress := false;
    choice := intake_pick();

    -- FILL WRITE
    found := false;
    for g: Entry do
      if !found & groups[g].state = GROUP_FILL then
        found := true;
        closing := true;
        close_group := g;
        close_replay := true;
        key := groups[g].key;
        vpn := groups[g].vpn;
        fill_bank := bank_of(vpn);
        if groups[g].stale | cached(key, vpn) | !has_victim(fill_bank) then
          close_marks := MARK_AT_EVERY_CLOSE;
        else
          assert !groups[g].revoked "revoked translation installed";
          close_marks := MARK_AT_FILL;
          way := victim(fill_bank);
          if FILL_MERGE then
            next_tags[fill_bank] := fill_word;
          else
            for w: Way do
              next_tags[fill_bank][w].key := 0;
              next_tags[fill_bank][w].vpn := 0;
            end;
          end;
          next_tags[fill_bank][way].key := key;
          next_tags[fill_bank][way].vpn := vpn;
          for w: Way do
            if w != way & valid[fill_bank][w] then
              assert next_tags[fill_bank][w].key = tags[fill_bank][w].key
                   & next_tags[fill_bank][w].vpn = tags[fill_bank][w].vpn "fill clears another way";
            end;
          end;
          next_valid[fill_bank][way] := true;
          next_oldest[fill_bank] := (way + 1) % WAY_COUNT;
          next_revoked_way[fill_bank][way] := false;
        end;
        undefine next_fill_word;
      end;
    end;

    -- ANSWER TAKEN OR FILL READ
    if !found & rev_state != REV_SWEEP then
      for g: Entry do
        if !found & groups[g].state = GROUP_ANSWERED then
          found := true;
          if groups[g].ok & !groups[g].stale then
            next_groups[g].state := GROUP_FILL;
            next_fill_word := tags[bank_of(groups[g].vpn)];
          else
            closing := true;
            close_group := g;
            close_replay := groups[g].ok;
            close_marks := MARK_AT_EVERY_CLOSE;
          end;
        end;
      end;
    end;

    -- GROUP CLOSE
    if closing then
      for e: Entry do
        if entries[e].state = ENTRY_WAIT & entries[e].group = close_group then
          if close_replay then
            next_entries[e].state := ENTRY_REPLAY;
            undefine next_entries[e].group;
          else
            clear_entry(next_entries[e]);
            progress := true;
            departed := departed + 1;
          end;
        end;
        if entries[e].state = ENTRY_NO_GROUP then
          next_entries[e].state := ENTRY_REPLAY;
        end;
      end;
      clear_group(next_groups[close_group]);
    end;

    -- PARK OR LEAVE
    if compare_stage.valid then
      key := jobs[compare_stage.job].key;
      if compare_stage.replay & entries[compare_stage.entry].failed then
        clear_entry(next_entries[compare_stage.entry]);
        progress := true;
        departed := departed + 1;
      elsif !compare_stage.missed then
        progress := true;
        departed := departed + 1;
        if compare_stage.replay then
          clear_entry(next_entries[compare_stage.entry]);
        end;
      else
        if compare_stage.replay then
          slot := compare_stage.entry;
        else
          found := false;
          for e: Entry do
            if !found & entries[e].state = ENTRY_FREE then
              found := true;
              slot := e;
            end;
          end;
          assert found "parking buffer overflow";
        end;
        vpn := compare_stage.miss_vpn;
        next_entries[slot].job := compare_stage.job;
        next_entries[slot].failed := false;
        next_entries[slot].revoked := false;
        undefine next_entries[slot].group;

        if closing & close_marks & groups[close_group].key = key & groups[close_group].vpn = vpn then
          next_entries[slot].state := ENTRY_REPLAY;
        else
          found := false;
          for g: Entry do
            if !found & groups[g].state != GROUP_FREE & groups[g].key = key & groups[g].vpn = vpn then
              found := true;
              next_entries[slot].state := ENTRY_WAIT;
              next_entries[slot].group := g;
            end;
          end;
          for g: Entry do
            if !found & groups[g].state = GROUP_FREE then
              found := true;
              next_entries[slot].state := ENTRY_WAIT;
              next_entries[slot].group := g;
              next_groups[g].state := GROUP_REQUEST;
              next_groups[g].key := key;
              next_groups[g].vpn := vpn;
              next_groups[g].stale := false;
              next_groups[g].revoked := false;
            end;
          end;
          if !found then
            next_entries[slot].state := ENTRY_NO_GROUP;
          end;
        end;
      end;
    end;

    -- COMPARE
    clear_stage(next_compare_stage);
    if tag_stage.valid then
      next_compare_stage := tag_stage;
      key := jobs[tag_stage.job].key;
      next_compare_stage.missed := false;
      if !cached(key, page_vpn(tag_stage.job, false)) then
        next_compare_stage.missed := true;
        next_compare_stage.miss_vpn := page_vpn(tag_stage.job, false);
      elsif jobs[tag_stage.job].cross & !cached(key, page_vpn(tag_stage.job, true)) then
        next_compare_stage.missed := true;
        next_compare_stage.miss_vpn := page_vpn(tag_stage.job, true);
      end;
    end;

    -- INTAKE
    clear_stage(next_tag_stage);
    switch choice.kind
    case PICK_REPLAY:
      next_tag_stage.valid := true;
      next_tag_stage.job := entries[choice.entry].job;
      next_tag_stage.replay := true;
      next_tag_stage.entry := choice.entry;
      next_entries[choice.entry].state := ENTRY_LOOKUP;
    case PICK_NEW:
      next_tag_stage.valid := true;
      next_tag_stage.job := intake[0];
      next_tag_stage.replay := false;
      for i: IntakeIndex do
        if i + 1 < intake_count then
          intake[i] := intake[i + 1];
        end;
      end;
      undefine intake[intake_count - 1];
      intake_count := intake_count - 1;
    end;

    if present then
      assert intake_count < INTAKE_DEPTH "intake buffer overflow";
      intake[intake_count] := sent;
      intake_count := intake_count + 1;
      sent := sent + 1;
    end;

    -- WALKER
    if accept then
      found := false;
      for g: Entry do
        if !found & groups[g].state = GROUP_REQUEST then
          found := true;
          next_groups[g].state := GROUP_WALK;
        end;
      end;
    end;
    if answer != PARK_DEPTH then
      next_groups[answer].state := GROUP_ANSWERED;
      next_groups[answer].ok := ok;
    end;

    -- REVOCATION
    switch rev_state
    case REV_IDLE:
      if revoke then
        next_rev_state := REV_PENDING;
      end;
    case REV_PENDING:
      for g: Entry do
        if next_groups[g].state != GROUP_FREE & next_groups[g].key = REVOKED_KEY then
          next_groups[g].revoked := next_groups[g].state != GROUP_REQUEST;
          if MARK_ANSWERED | next_groups[g].state = GROUP_REQUEST | next_groups[g].state = GROUP_WALK then
            next_groups[g].stale := true;
          end;
        end;
      end;
      for e: Entry do
        if next_entries[e].state != ENTRY_FREE & jobs[next_entries[e].job].key = REVOKED_KEY then
          next_entries[e].revoked := true;
        end;
      end;
      for e: Entry do
        if next_entries[e].state != ENTRY_FREE & next_entries[e].revoked then
          if next_entries[e].state = ENTRY_LOOKUP then
            next_entries[e].failed := true;
          else
            clear_entry(next_entries[e]);
            progress := true;
            departed := departed + 1;
          end;
        end;
      end;
      for b: Bank do
        for w: Way do
          next_revoked_way[b][w] := next_valid[b][w] & next_tags[b][w].key = REVOKED_KEY;
        end;
      end;
      next_rev_state := REV_SWEEP;
    case REV_SWEEP:
      -- A fill write takes this edge, so the sweep reads at the next one
      if !filling() then
        next_rev_state := REV_CLEAR;
      end;
    case REV_CLEAR:
      for b: Bank do
        for w: Way do
          if next_valid[b][w] & next_tags[b][w].key = REVOKED_KEY then
            next_valid[b][w] := false;
          end;
        end;
      end;
      next_rev_state := REV_ACKED;
    end;

    -- UPDATE
    entries := next_entries;
    groups := next_groups;
    tags := next_tags;
    valid := next_valid;
    oldest := next_oldest;
    fill_word := next_fill_word;
    tag_stage := next_tag_stage;
    compare_stage := next_compare_stage;
    rev_state := next_rev_state;
    revoked_way := next_revoked_way;

    -- The anchor passes on in index order when its entry is freed
    if entries[anchor].state = ENTRY_FREE then
      found := false;
      for i: Entry do
        if !found & entries[(anchor + 1 + i) % PARK_DEPTH].state != ENTRY_FREE then
          found := true;
          anchor := (anchor + 1 + i) % PARK_DEPTH;
        end;
      end;
    end;

    -- A round ends when every walk open at its start has been answered
    for g: Entry do
      if groups[g].state = GROUP_FREE then
        round[g] := false;
      end;
    end;
    if forall g: Entry do !round[g] end then
      if started & watchdog < WATCHDOG_LIMIT then
        watchdog := watchdog + 1;
      end;
      started := false;
      for g: Entry do
        round[g] := groups[g].state != GROUP_FREE;
        started := started | round[g];
      end;
    end;
    if progress then
      watchdog := 0;
    end;

    -- IN_READY
    free_count := 0;
    for e: Entry do
      if entries[e].state = ENTRY_FREE then
        free_count := free_count + 1;
      end;
    end;
    new_count := intake_count;
    if tag_stage.valid & !tag_stage.replay then
      new_count := new_count + 1;
    end;
    if compare_stage.valid & !compare_stage.replay then
      new_count := new_count + 1;
    end;
    if COUNT_IN_TRANSIT & ready_now then
      new_count := new_count + 1;
    end;

    -- Room for the descriptor already allowed and one more, less the one leaving next
    space := intake_count;
    if ready_now then
      space := space + 1;
    end;
    choice := intake_pick();
    if choice.kind = PICK_NEW then
      space := space - 1;
    end;

    ready_last := ready_now;
    ready_now := sent < JOB_COUNT & space <= INTAKE_DEPTH - 1 & free_count > new_count;
  end;
end;

-- CHECKS

invariant "duplicate translation in a set"
  forall b: Bank do
    forall v: Way do
      forall w: Way do
        v < w & valid[b][v] & valid[b][w] ->
          !(tags[b][v].key = tags[b][w].key & tags[b][v].vpn = tags[b][w].vpn)
      end
    end
  end;

invariant "parked packet with nothing to wake it"
  forall e: Entry do
    (entries[e].state = ENTRY_WAIT ->
       groups[entries[e].group].state != GROUP_FREE
       & groups[entries[e].group].key = jobs[entries[e].job].key)
    & (entries[e].state = ENTRY_NO_GROUP ->
       exists g: Entry do groups[g].state != GROUP_FREE end)
  end;

invariant "rev_ack before the revocation is done"
  rev_state = REV_ACKED ->
    (forall g: Entry do !(groups[g].state != GROUP_FREE & groups[g].revoked & !groups[g].stale) end)
    & (forall e: Entry do !(entries[e].state != ENTRY_FREE & entries[e].revoked) end)
    & (forall b: Bank do forall w: Way do !(valid[b][w] & revoked_way[b][w]) end end);

invariant "walk rounds with no packet leaving"
  watchdog < WATCHDOG_LIMIT;

liveness "workload completes"
  departed = JOB_COUNT;
