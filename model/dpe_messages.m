const
  KEY_COUNT: 2;
  PAGE_COUNT: 2;
  GEN_MAX: 1;
  TAG_COUNT: 2;
  SLOT_COUNT: 2;
  KEEP_COUNT: 2;                -- kept revocations, four in the slice

  -- Switches for the counterexample runs, all true in the checked model
  STALE_MARK: true;             -- mark walks in flight when a revocation is accepted
  GEN_CHECK: true;              -- compare a fill with the kept revocations
  TABLE_FIRST: true;            -- software changes the walker table before it revokes

type
  Key: scalarset(KEY_COUNT);
  Page: scalarset(PAGE_COUNT);
  Tag: scalarset(TAG_COUNT);
  Slot: scalarset(SLOT_COUNT);
  Gen: 0..GEN_MAX;
  KeepIndex: 0..KEEP_COUNT-1;

  SlotState: enum { SLOT_FREE, SLOT_NEW, SLOT_REPLAY, SLOT_WAIT, SLOT_NO_TAG };
  GroupState: enum { GROUP_FREE, GROUP_WALK, GROUP_ANSWERED };
  ChannelState: enum { CHANNEL_EMPTY, CHANNEL_REQUEST, CHANNEL_ANSWER };
  SliceRevState: enum { REV_IDLE, REV_SWEEP, REV_DRAIN, REV_ACKED };
  TopRevState: enum { TOP_IDLE, TOP_WAIT_ACK, TOP_WAIT_RELEASE };

  Packet: record
    state: SlotState;
    key: Key;
    page: Page;
    tag: Tag;
    before_revocation: boolean;       -- parked when the current revocation was accepted
  end;

  Group: record
    state: GroupState;
    key: Key;
    page: Page;
    stale: boolean;
    ok: boolean;
    gen: Gen;
    before_revocation: boolean;       -- in flight when the current revocation was accepted
  end;

  Channel: record                     -- walk request or answer of one tag
    state: ChannelState;
    key: Key;
    page: Page;
    ok: boolean;
    gen: Gen;
  end;

  Translation: record
    valid: boolean;
    gen: Gen;
  end;

  Registration: record
    mapped: boolean;
    gen: Gen;
  end;

  Revoked: record                     -- newest generation accepted for revocation
    any: boolean;
    gen: Gen;
  end;

  Kept: record
    valid: boolean;
    key: Key;
    gen: Gen;
  end;

  Output: record
    valid: boolean;
    key: Key;
    gen: Gen;
    before_revocation: boolean;
  end;

var
  -- SLICE
  slots: array [Slot] of Packet;
  groups: array [Tag] of Group;
  cache: array [Key] of array [Page] of Translation;
  kept: array [KeepIndex] of Kept;
  output: Output;
  slice_rev: SliceRevState;
  revoking_key: Key;
  revoking_gen: Gen;
  rev_ack: boolean;

  -- WALKER
  channel: array [Tag] of Channel;
  table: array [Key] of Registration;

  -- TOP
  top_rev: TopRevState;
  rev_valid: boolean;
  rev_key: Key;
  rev_gen: Gen;
  table_pending: array [Key] of boolean;
  table_removal: array [Key] of boolean;

  -- CHECKER
  revoked: array [Key] of Revoked;

function kept_covers(key: Key; gen: Gen): boolean;
begin
  for i: KeepIndex do
    if kept[i].valid & kept[i].key = key & kept[i].gen >= gen then
      return true;
    end;
  end;
  return false;
end;

function is_revoked(key: Key; gen: Gen): boolean;
begin
  return revoked[key].any & gen <= revoked[key].gen;
end;

procedure clear_slot(s: Slot);
begin
  undefine slots[s];
  slots[s].state := SLOT_FREE;
end;

procedure clear_group(t: Tag);
begin
  undefine groups[t];
  groups[t].state := GROUP_FREE;
end;

-- Every answer closes its group, so a packet waiting for a tag gets another try
procedure close_group(t: Tag; replay: boolean);
begin
  for s: Slot do
    if slots[s].state = SLOT_WAIT & slots[s].tag = t then
      if replay then
        slots[s].state := SLOT_REPLAY;
        undefine slots[s].tag;
      else
        clear_slot(s);
      end;
    end;
  end;
  clear_group(t);
  for s: Slot do
    if slots[s].state = SLOT_NO_TAG then
      slots[s].state := SLOT_REPLAY;
    end;
  end;
end;

startstate
begin
  for s: Slot do
    clear_slot(s);
  end;
  for t: Tag do
    clear_group(t);
    undefine channel[t];
    channel[t].state := CHANNEL_EMPTY;
  end;
  for k: Key do
    for p: Page do
      undefine cache[k][p];
      cache[k][p].valid := false;
    end;
    table[k].mapped := true;
    table[k].gen := 0;
    undefine revoked[k];
    revoked[k].any := false;
  end;
  for i: KeepIndex do
    undefine kept[i];
    kept[i].valid := false;
  end;
  undefine output;
  output.valid := false;
  slice_rev := REV_IDLE;
  undefine revoking_key;
  undefine revoking_gen;
  rev_ack := false;
  undefine rev_key;
  undefine rev_gen;
  top_rev := TOP_IDLE;
  rev_valid := false;
  for k: Key do
    table_pending[k] := false;
    table_removal[k] := false;
  end;
end;

-- PACKETS

ruleset s: Slot; k: Key; p: Page do
  rule "packet arrives"
    slots[s].state = SLOT_FREE
  ==>
  begin
    slots[s].state := SLOT_NEW;
    slots[s].key := k;
    slots[s].page := p;
    slots[s].before_revocation := false;
  end;
end;

-- Lookups wait while the sweep owns the tag macros
ruleset s: Slot do
  rule "lookup"
    (slots[s].state = SLOT_NEW | slots[s].state = SLOT_REPLAY) & slice_rev != REV_SWEEP
    & !(output.valid & cache[slots[s].key][slots[s].page].valid)
  ==>
  var
    key: Key;
    page: Page;
    joined: boolean;
    allocated: boolean;
  begin
    key := slots[s].key;
    page := slots[s].page;

    if cache[key][page].valid then
      assert !is_revoked(key, cache[key][page].gen) "packet placed through a revoked translation";
      output.valid := true;
      output.key := key;
      output.gen := cache[key][page].gen;
      output.before_revocation := false;
      clear_slot(s);
    else
      joined := false;
      for t: Tag do
        if !joined & groups[t].state != GROUP_FREE & groups[t].key = key & groups[t].page = page then
          slots[s].state := SLOT_WAIT;
          slots[s].tag := t;
          joined := true;
        end;
      end;

      allocated := false;
      if !joined then
        for t: Tag do
          if !allocated & groups[t].state = GROUP_FREE then
            if channel[t].state != CHANNEL_EMPTY then
              error "walk tag reused while its walk is in flight";
            end;
            groups[t].state := GROUP_WALK;
            groups[t].key := key;
            groups[t].page := page;
            groups[t].stale := false;
            groups[t].before_revocation := false;
            channel[t].state := CHANNEL_REQUEST;
            channel[t].key := key;
            channel[t].page := page;
            slots[s].state := SLOT_WAIT;
            slots[s].tag := t;
            allocated := true;
          end;
        end;
      end;

      if !joined & !allocated then
        slots[s].state := SLOT_NO_TAG;
      end;
    end;
  end;
end;

rule "top takes the write command"
  output.valid
==>
begin
  undefine output;
  output.valid := false;
end;

-- Stands for a fill of another (key, page) in the same set
ruleset k: Key; p: Page do
  rule "translation evicted"
    cache[k][p].valid
  ==>
  begin
    undefine cache[k][p];
    cache[k][p].valid := false;
  end;
end;

-- WALKER

ruleset t: Tag; fault: boolean do
  rule "walker serves a request"
    channel[t].state = CHANNEL_REQUEST
  ==>
  var
    key: Key;
  begin
    key := channel[t].key;
    undefine channel[t].page;
    channel[t].state := CHANNEL_ANSWER;
    if table[key].mapped & !fault then
      channel[t].ok := true;
      channel[t].gen := table[key].gen;
    else
      channel[t].ok := false;
    end;
    undefine channel[t].key;
  end;
end;

ruleset t: Tag do
  rule "slice takes a walk answer"
    channel[t].state = CHANNEL_ANSWER
  ==>
  begin
    if groups[t].state != GROUP_WALK then
      error "walk answer for a tag with no walk in flight";
    end;
    groups[t].state := GROUP_ANSWERED;
    groups[t].ok := channel[t].ok;
    if channel[t].ok then
      groups[t].gen := channel[t].gen;
    end;
    undefine channel[t];
    channel[t].state := CHANNEL_EMPTY;
  end;
end;

-- Fills wait while the sweep owns the tag macros
ruleset t: Tag do
  rule "fill"
    groups[t].state = GROUP_ANSWERED & slice_rev != REV_SWEEP
  ==>
  var
    key: Key;
    page: Page;
  begin
    key := groups[t].key;
    page := groups[t].page;

    if !groups[t].ok then
      close_group(t, false);
    elsif groups[t].stale then
      close_group(t, true);
    elsif GEN_CHECK & kept_covers(key, groups[t].gen) then
      close_group(t, false);
    elsif cache[key][page].valid then
      close_group(t, true);
    else
      assert !is_revoked(key, groups[t].gen) "revoked translation installed";
      cache[key][page].valid := true;
      cache[key][page].gen := groups[t].gen;
      close_group(t, true);
    end;
  end;
end;

-- TOP REVOCATION CONTROL

-- Software changes the walker table, then asks for the revocation
ruleset k: Key; removed: boolean do
  rule "software revokes a registration"
    top_rev = TOP_IDLE & !table_pending[k] & table[k].mapped & (removed | table[k].gen < GEN_MAX)
  ==>
  begin
    rev_valid := true;
    rev_key := k;
    rev_gen := table[k].gen;
    top_rev := TOP_WAIT_ACK;

    if TABLE_FIRST then
      if removed then
        table[k].mapped := false;
      else
        table[k].gen := table[k].gen + 1;
      end;
    else
      table_pending[k] := true;
      table_removal[k] := removed;
    end;
  end;
end;

-- Only reached with TABLE_FIRST off, and may come after completion
ruleset k: Key do
  rule "late table change"
    table_pending[k]
  ==>
  begin
    if table_removal[k] then
      table[k].mapped := false;
    else
      table[k].gen := table[k].gen + 1;
    end;
    table_pending[k] := false;
    table_removal[k] := false;
  end;
end;

rule "top sees rev_ack change"
  (top_rev = TOP_WAIT_ACK & rev_ack) | (top_rev = TOP_WAIT_RELEASE & !rev_ack) | (top_rev = TOP_IDLE & rev_ack)
==>
begin
  switch top_rev
  case TOP_WAIT_ACK:
    rev_valid := false;
    top_rev := TOP_WAIT_RELEASE;
  case TOP_WAIT_RELEASE:
    top_rev := TOP_IDLE;
    undefine rev_key;
    undefine rev_gen;
  else
    error "rev_ack raised with no revocation";
  end;
end;

-- SLICE REVOCATION

rule "slice sees rev_valid change"
  (rev_valid & slice_rev = REV_IDLE & !rev_ack) | (!rev_valid & (slice_rev != REV_IDLE | rev_ack))
==>
var
  position: KeepIndex;
begin
  if rev_valid then
    revoking_key := rev_key;
    revoking_gen := rev_gen;
    revoked[rev_key].any := true;
    revoked[rev_key].gen := rev_gen;

    for i: KeepIndex do
      if i < KEEP_COUNT - 1 then
        kept[i] := kept[i + 1];
      end;
    end;
    kept[KEEP_COUNT - 1].valid := true;
    kept[KEEP_COUNT - 1].key := rev_key;
    kept[KEEP_COUNT - 1].gen := rev_gen;

    for t: Tag do
      groups[t].before_revocation := false;
      if groups[t].state != GROUP_FREE & groups[t].key = rev_key then
        groups[t].before_revocation := true;
        if STALE_MARK then
          groups[t].stale := true;
        end;
      end;
    end;

    for s: Slot do
      if slots[s].state != SLOT_FREE then
        slots[s].before_revocation := slots[s].state != SLOT_NEW & slots[s].key = rev_key;
      end;
    end;
    for s: Slot do
      if slots[s].state != SLOT_FREE & slots[s].before_revocation then
        clear_slot(s);
      end;
    end;

    if output.valid then
      output.before_revocation := true;
    end;
    slice_rev := REV_SWEEP;
  elsif slice_rev = REV_ACKED then
    rev_ack := false;
    slice_rev := REV_IDLE;
    undefine revoking_key;
    undefine revoking_gen;
  else
    error "rev_valid fell before rev_ack";
  end;
end;

rule "sweep"
  slice_rev = REV_SWEEP
==>
begin
  for p: Page do
    undefine cache[revoking_key][p];
    cache[revoking_key][p].valid := false;
  end;
  slice_rev := REV_DRAIN;
end;

rule "revocation done"
  slice_rev = REV_DRAIN & !(output.valid & output.before_revocation)
==>
begin
  rev_ack := true;
  slice_rev := REV_ACKED;
end;

-- CHECKS

invariant "rev_ack before the key's parked packets failed"
  rev_ack ->
    forall s: Slot do
      !(slots[s].state != SLOT_FREE & slots[s].state != SLOT_NEW & slots[s].before_revocation & slots[s].key = revoking_key)
    end;

-- Dropped with the marking switch, so that the data checks meet the stale answer
invariant "rev_ack before the key's walks marked"
  STALE_MARK & rev_ack ->
    forall t: Tag do
      !(groups[t].state != GROUP_FREE & groups[t].before_revocation & !groups[t].stale)
    end;

invariant "rev_ack before packets past lookup left"
  rev_ack -> !(output.valid & output.before_revocation);

invariant "revoked translation cached after the sweep"
  slice_rev != REV_IDLE & slice_rev != REV_SWEEP ->
    forall p: Page do
      !(cache[revoking_key][p].valid & cache[revoking_key][p].gen <= revoking_gen)
    end;

invariant "parked packet with nothing to wake it"
  forall s: Slot do
    (slots[s].state = SLOT_WAIT ->
       groups[slots[s].tag].state != GROUP_FREE
       & groups[slots[s].tag].key = slots[s].key
       & groups[slots[s].tag].page = slots[s].page)
    & (slots[s].state = SLOT_NO_TAG ->
       exists t: Tag do groups[t].state != GROUP_FREE end)
  end;

invariant "walk in flight without its group"
  forall t: Tag do
    channel[t].state != CHANNEL_EMPTY -> groups[t].state = GROUP_WALK
  end;

liveness "parked packets drain"
  forall s: Slot do
    slots[s].state = SLOT_FREE
  end;
