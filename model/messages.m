const
  TILES: 2;
  SLOTS: 2;
  ENTRIES: 2;
  REQUESTS: 2;
  SECTORS: 2;
  VERSIONS: 2;
  EPOCHS: 2;
  STALE: 0;
  CLEAR_VALUE: VERSIONS + 1;

type
  tile_t: scalarset(TILES);
  slot_t: scalarset(SLOTS);
  entry_t: scalarset(ENTRIES);
  request_t: scalarset(REQUESTS);
  sector_t: 0..SECTORS-1;
  step_t: 0..SECTORS;
  depth_t: 0..CLEAR_VALUE;
  version_t: 1..VERSIONS;
  epoch_t: 0..EPOCHS;
  count_t: 0..2;
  state_t: enum { CLEARED, PLANES, EXPANDED };
  footprint_t: enum { ROW0, COLUMN };
  phase_t: enum { PASS, DRAIN, QUIET };
  ask_t: enum { IDLE, SENT, RETURNING };
  fetch_t: enum { NO_FETCH, PLANES_WANTED, PLANES_OUT, FILLING };
  line_t: enum { LINE_IDLE, LINE_WANTED, LINE_OUT };
  read_t: enum { READ_META, READ_PLANES, READ_SECTOR };

  memory_rec: record
    state: state_t;
    stamp: epoch_t;
    planes: depth_t;
    sector: array [sector_t] of depth_t;
  end;

  request_rec: record
    state: ask_t;
    tile: tile_t;
    footprint: footprint_t;
    data: depth_t;
  end;

  cache_rec: record
    valid: boolean;
    state: state_t;
    stamp: epoch_t;
  end;

  slot_rec: record
    valid: boolean;
    tile: tile_t;
    pinned: boolean;
    fetch: fetch_t;
    issued: array [sector_t] of boolean;
    ready: array [sector_t] of boolean;
    data: array [sector_t] of depth_t;
  end;

  entry_rec: record
    valid: boolean;
    tile: tile_t;
    slot: slot_t;
    stamp: epoch_t;
  end;

  writer_rec: record
    busy: boolean;
    entry: entry_t;
    step: step_t;
  end;

  read_port_rec: record
    valid: boolean;
    kind: read_t;
    tile: tile_t;
    sector: sector_t;
  end;

  write_port_rec: record
    valid: boolean;
    tile: tile_t;
    step: step_t;
    data: depth_t;
  end;

  line_word_rec: record
    state: state_t;
    stamp: epoch_t;
  end;

  line_return_rec: record
    busy: boolean;
    word: array [tile_t] of line_word_rec;
  end;

  data_return_rec: record
    busy: boolean;
    data: depth_t;
  end;

var
  -- l2 contents and the backend
  memory: array [tile_t] of memory_rec;
  truth: array [tile_t] of depth_t;
  last_version: version_t;
  current_epoch: epoch_t;
  retired_epoch: epoch_t;
  phase: phase_t;
  resets_off: boolean;

  -- sampler
  request: array [request_t] of request_rec;

  -- unit
  cache: array [tile_t] of cache_rec;
  line: line_t;
  line_waiting: array [tile_t] of boolean;
  slot: array [slot_t] of slot_rec;
  entry: array [entry_t] of entry_rec;
  foreign: boolean;
  writer: writer_rec;
  epoch_known: boolean;
  epoch_seen: epoch_t;
  fetches: array [tile_t] of count_t;

  -- l2 ports
  read_port: read_port_rec;
  write_port: write_port_rec;
  line_return: line_return_rec;
  planes_return: array [tile_t] of data_return_rec;
  sector_return: array [tile_t] of array [sector_t] of data_return_rec;

function needs(footprint: footprint_t; sector: sector_t): boolean;
begin
  switch footprint
  case ROW0: return sector = 0;
  else return true;
  end;
end;

function staged(tile: tile_t): boolean;
begin
  return exists s: slot_t do slot[s].valid & slot[s].tile = tile end;
end;

function slot_of(tile: tile_t): slot_t;
begin
  for s: slot_t do
    if slot[s].valid & slot[s].tile = tile then return s; end;
  end;
  error "tile not staged";
end;

function free_entries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: entry_t do
    if !entry[e].valid then n := n + 1; end;
  end;
  if foreign & n > 0 then n := n - 1; end;
  return n;
end;

function write_pending(): boolean;
begin
  return writer.busy;
end;

procedure drop_slot(s: slot_t);
begin
  if slot[s].valid then
    fetches[slot[s].tile] := 0;
  end;
  slot[s].valid := false;
  undefine slot[s].tile;
  slot[s].pinned := false;
  slot[s].fetch := NO_FETCH;
  for k: sector_t do
    slot[s].issued[k] := false;
    slot[s].ready[k] := false;
    undefine slot[s].data[k];
  end;
end;

procedure drop_entry(e: entry_t);
begin
  entry[e].valid := false;
  undefine entry[e].tile;
  undefine entry[e].slot;
  undefine entry[e].stamp;
end;

procedure drop_cache(t: tile_t);
begin
  cache[t].valid := false;
  undefine cache[t].state;
  undefine cache[t].stamp;
end;

procedure drop_request(r: request_t);
begin
  request[r].state := IDLE;
  undefine request[r].tile;
  undefine request[r].footprint;
  undefine request[r].data;
end;

procedure clear_read_port();
begin
  read_port.valid := false;
  undefine read_port.kind;
  undefine read_port.tile;
  undefine read_port.sector;
end;

procedure clear_write_port();
begin
  write_port.valid := false;
  undefine write_port.tile;
  undefine write_port.step;
  undefine write_port.data;
end;

procedure clear_returns();
begin
  line_return.busy := false;
  for t: tile_t do
    undefine line_return.word[t];
    planes_return[t].busy := false;
    undefine planes_return[t].data;
    for k: sector_t do
      sector_return[t][k].busy := false;
      undefine sector_return[t][k].data;
    end;
  end;
end;

procedure clear_unit();
begin
  for t: tile_t do
    drop_cache(t);
    line_waiting[t] := false;
    fetches[t] := 0;
  end;
  line := LINE_IDLE;
  for s: slot_t do
    slot[s].valid := false;
    drop_slot(s);
  end;
  for e: entry_t do drop_entry(e); end;
  foreign := false;
  writer.busy := false;
  undefine writer.entry;
  undefine writer.step;
  clear_read_port();
  clear_write_port();
end;

procedure count_fetch(t: tile_t);
begin
  assert fetches[t] = 0 "second fetch of a staged tile";
  fetches[t] := fetches[t] + 1;
end;

procedure reserve(t: tile_t; s: slot_t; kind: fetch_t);
begin
  assert !staged(t) "two slots for one tile";
  slot[s].valid := true;
  slot[s].tile := t;
  slot[s].pinned := false;
  slot[s].fetch := kind;
  for k: sector_t do
    slot[s].issued[k] := false;
    slot[s].ready[k] := false;
  end;
end;

-- initial memory: each tile clear, planes or expanded
ruleset first: state_t; second: state_t do
startstate "memory"
  var placed: boolean;
begin
  placed := false;
  for t: tile_t do
    if placed then memory[t].state := second; else memory[t].state := first; end;
    placed := true;
    memory[t].stamp := 1;
    memory[t].planes := 1;
    for k: sector_t do
      if memory[t].state = EXPANDED then
        memory[t].sector[k] := 1;
      else
        memory[t].sector[k] := STALE;
      end;
    end;
    if memory[t].state = CLEARED then truth[t] := CLEAR_VALUE; else truth[t] := 1; end;
  end;
  last_version := 1;
  current_epoch := 1;
  retired_epoch := 0;
  phase := PASS;
  resets_off := false;
  for r: request_t do drop_request(r); end;
  clear_unit();
  clear_returns();
  epoch_known := false;
  undefine epoch_seen;
end;
end;

-- sampler
ruleset r: request_t; t: tile_t; f: footprint_t do
  rule "sampler sends"
    phase = PASS & request[r].state = IDLE
  ==>
  begin
    request[r].state := SENT;
    request[r].tile := t;
    request[r].footprint := f;
  end;
end;

ruleset r: request_t do
  rule "sampler takes return"
    request[r].state = RETURNING
  ==>
  begin
    assert request[r].data = truth[request[r].tile] "return differs from the tile's depth";
    drop_request(r);
  end;
end;

-- lookup and replay
ruleset r: request_t do
  rule "lookup"
    request[r].state = SENT
  ==>
  var t: tile_t; s: slot_t; hit: boolean; value: depth_t;
  begin
    t := request[r].tile;
    if staged(t) then
      s := slot_of(t);
      hit := true;
      for k: sector_t do
        if needs(request[r].footprint, k) & !slot[s].ready[k] then hit := false; end;
      end;
      if hit then
        undefine value;
        for k: sector_t do
          if needs(request[r].footprint, k) then
            if isundefined(value) then
              value := slot[s].data[k];
            else
              assert value = slot[s].data[k] "footprint mixes two versions";
            end;
          end;
        end;
        request[r].data := value;
        request[r].state := RETURNING;
      end;
    elsif cache[t].valid then
      switch cache[t].state
      case CLEARED:
        request[r].data := CLEAR_VALUE;
        request[r].state := RETURNING;
      case PLANES, EXPANDED:
        if exists k: slot_t do !slot[k].valid end then
          for k: slot_t do
            if !slot[k].valid & !staged(t) then
              if cache[t].state = PLANES then
                reserve(t, k, PLANES_WANTED);
                if free_entries() > 0 then
                  for e: entry_t do
                    if !entry[e].valid & !slot[k].pinned then
                      entry[e].valid := true;
                      entry[e].tile := t;
                      entry[e].slot := k;
                      entry[e].stamp := cache[t].stamp;
                      slot[k].pinned := true;
                    end;
                  end;
                end;
              else
                reserve(t, k, FILLING);
                count_fetch(t);
              end;
            end;
          end;
        end;
      end;
    else
      line_waiting[t] := true;
      if line = LINE_IDLE then line := LINE_WANTED; end;
    end;
  end;
end;

-- l2 read requests
rule "issue line read"
  line = LINE_WANTED & !read_port.valid & !write_pending()
==>
begin
  read_port.valid := true;
  read_port.kind := READ_META;
  undefine read_port.tile;
  undefine read_port.sector;
  line := LINE_OUT;
end;

ruleset s: slot_t do
  rule "issue planes read"
    slot[s].valid & slot[s].fetch = PLANES_WANTED & !read_port.valid
  ==>
  begin
    count_fetch(slot[s].tile);
    read_port.valid := true;
    read_port.kind := READ_PLANES;
    read_port.tile := slot[s].tile;
    undefine read_port.sector;
    slot[s].fetch := PLANES_OUT;
  end;
end;

ruleset s: slot_t; k: sector_t do
  rule "issue sector read"
    slot[s].valid & slot[s].fetch = FILLING & !slot[s].issued[k] & !read_port.valid
    & forall j: sector_t do j < k -> slot[s].issued[j] end
  ==>
  begin
    read_port.valid := true;
    read_port.kind := READ_SECTOR;
    read_port.tile := slot[s].tile;
    read_port.sector := k;
    slot[s].issued[k] := true;
  end;
end;

-- l2 accepts a read, which takes the line as it is now
rule "l2 accepts read"
  read_port.valid
==>
begin
  switch read_port.kind
  case READ_META:
    assert !(write_port.valid & write_port.step = SECTORS) "metadata read while a metadata write is pending";
    assert !line_return.busy "two reads of one metadata line";
    line_return.busy := true;
    for t: tile_t do
      line_return.word[t].state := memory[t].state;
      line_return.word[t].stamp := memory[t].stamp;
    end;
  case READ_PLANES:
    assert !planes_return[read_port.tile].busy "two reads of one compressed form";
    planes_return[read_port.tile].busy := true;
    planes_return[read_port.tile].data := memory[read_port.tile].planes;
  case READ_SECTOR:
    assert !sector_return[read_port.tile][read_port.sector].busy "two reads of one sector";
    sector_return[read_port.tile][read_port.sector].busy := true;
    sector_return[read_port.tile][read_port.sector].data :=
      memory[read_port.tile].sector[read_port.sector];
  end;
  clear_read_port();
end;

-- l2 returns, any order across lines
rule "line returns"
  line_return.busy
==>
begin
  assert line = LINE_OUT "line return not expected";
  for t: tile_t do
    if line_waiting[t] & !cache[t].valid then
      cache[t].valid := true;
      cache[t].state := line_return.word[t].state;
      cache[t].stamp := line_return.word[t].stamp;
    end;
    line_waiting[t] := false;
  end;
  line := LINE_IDLE;
  line_return.busy := false;
  for t: tile_t do undefine line_return.word[t]; end;
end;

ruleset t: tile_t do
  rule "planes return"
    planes_return[t].busy
  ==>
  var s: slot_t;
  begin
    assert staged(t) "planes return for no slot";
    s := slot_of(t);
    assert slot[s].fetch = PLANES_OUT "planes return not expected";
    for k: sector_t do
      slot[s].data[k] := planes_return[t].data;
      slot[s].ready[k] := true;
    end;
    slot[s].fetch := NO_FETCH;
    planes_return[t].busy := false;
    undefine planes_return[t].data;
  end;
end;

ruleset t: tile_t; k: sector_t do
  rule "sector return"
    sector_return[t][k].busy
  ==>
  var s: slot_t;
  begin
    assert staged(t) "sector return for no slot";
    s := slot_of(t);
    assert slot[s].fetch = FILLING & slot[s].issued[k] & !slot[s].ready[k] "sector return not expected";
    slot[s].data[k] := sector_return[t][k].data;
    slot[s].ready[k] := true;
    if forall j: sector_t do slot[s].ready[j] end then
      slot[s].fetch := NO_FETCH;
      for j: sector_t do slot[s].issued[j] := false; end;
    end;
    sector_return[t][k].busy := false;
    undefine sector_return[t][k].data;
  end;
end;

-- write-back
ruleset e: entry_t do
  rule "write-back starts"
    !writer.busy & entry[e].valid & epoch_known & epoch_seen >= entry[e].stamp
    & slot[entry[e].slot].fetch = NO_FETCH
  ==>
  begin
    writer.busy := true;
    writer.entry := e;
    writer.step := 0;
  end;
end;

-- the metadata write waits for a line read already out, which would return the old state
rule "issue write"
  writer.busy & !write_port.valid & writer.step <= SECTORS
  & (writer.step = SECTORS -> line != LINE_OUT)
==>
var s: slot_t;
begin
  s := entry[writer.entry].slot;
  assert slot[s].valid & slot[s].pinned & slot[s].tile = entry[writer.entry].tile "write-back slot lost";
  write_port.valid := true;
  write_port.tile := entry[writer.entry].tile;
  write_port.step := writer.step;
  if writer.step < SECTORS then
    assert slot[s].ready[writer.step] "sector written before it is ready";
    write_port.data := slot[s].data[writer.step];
  else
    undefine write_port.data;
  end;
end;

rule "l2 accepts write"
  write_port.valid
==>
var t: tile_t; e: entry_t;
begin
  assert writer.busy & write_port.step = writer.step "write handshake not expected";
  t := write_port.tile;
  if write_port.step < SECTORS then
    memory[t].sector[write_port.step] := write_port.data;
    writer.step := writer.step + 1;
  else
    memory[t].state := EXPANDED;
    e := writer.entry;
    if cache[t].valid then cache[t].state := EXPANDED; end;
    slot[entry[e].slot].pinned := false;
    drop_entry(e);
    writer.busy := false;
    undefine writer.entry;
    undefine writer.step;
  end;
  clear_write_port();
end;

-- staging and cache pressure from tiles outside the model
ruleset s: slot_t do
  rule "slot taken by another tile"
    phase = PASS & slot[s].valid & !slot[s].pinned & slot[s].fetch = NO_FETCH
  ==>
  begin
    drop_slot(s);
  end;
end;

ruleset t: tile_t do
  rule "cache entry taken by another tile"
    phase = PASS & cache[t].valid
  ==>
  begin
    drop_cache(t);
  end;
end;

rule "another tile holds a tracker entry"
  phase = PASS & !foreign & free_entries() > 0
==>
begin
  foreign := true;
end;

rule "other tile written back"
  foreign
==>
begin
  foreign := false;
end;

-- backend epochs
rule "epoch retires"
  retired_epoch < current_epoch
==>
begin
  retired_epoch := retired_epoch + 1;
end;

rule "epoch notification"
  !epoch_known | epoch_seen != retired_epoch
==>
begin
  epoch_known := true;
  epoch_seen := retired_epoch;
end;

-- passes and invalidation
rule "software invalidates"
  phase = PASS & forall r: request_t do request[r].state = IDLE end
==>
begin
  phase := DRAIN;
end;

rule "invalidation completes"
  phase = DRAIN & !foreign & !writer.busy
  & forall e: entry_t do !entry[e].valid end
  & line = LINE_IDLE & !read_port.valid
  & forall s: slot_t do slot[s].fetch = NO_FETCH end
==>
begin
  for s: slot_t do drop_slot(s); end;
  for t: tile_t do drop_cache(t); end;
  phase := QUIET;
end;

ruleset t: tile_t do
  rule "backend writes planes"
    phase = QUIET & last_version < VERSIONS & current_epoch < EPOCHS
  ==>
  begin
    last_version := last_version + 1;
    current_epoch := current_epoch + 1;
    truth[t] := last_version;
    memory[t].planes := last_version;
    memory[t].state := PLANES;
    memory[t].stamp := current_epoch;
  end;
end;

rule "next pass"
  phase = QUIET
==>
begin
  phase := PASS;
end;

-- rst_n; the second rule leaves a copy of every state without resets for the liveness checks
rule "reset"
  !resets_off
==>
begin
  for r: request_t do drop_request(r); end;
  clear_unit();
  clear_returns();
  epoch_known := false;
  undefine epoch_seen;
  phase := PASS;
end;

rule "no more resets"
  !resets_off
==>
begin
  resets_off := true;
end;

-- checks
invariant "expanded memory holds the expansion"
  forall t: tile_t do
    memory[t].state = EXPANDED ->
      forall k: sector_t do memory[t].sector[k] = truth[t] end
  end;

invariant "cache agrees with memory"
  forall t: tile_t do
    cache[t].valid -> cache[t].state = memory[t].state
  end;

invariant "one slot a tile"
  forall a: slot_t do forall b: slot_t do
    (a != b & slot[a].valid & slot[b].valid) -> slot[a].tile != slot[b].tile
  end end;

invariant "staged data is the tile's depth"
  forall s: slot_t do forall k: sector_t do
    (slot[s].valid & slot[s].ready[k]) -> slot[s].data[k] = truth[slot[s].tile]
  end end;

invariant "tracker entry owns a pinned slot"
  forall e: entry_t do
    entry[e].valid ->
      (slot[entry[e].slot].valid & slot[entry[e].slot].pinned & slot[entry[e].slot].tile = entry[e].tile)
  end;

invariant "metadata write follows four sector writes"
  (write_port.valid & write_port.step = SECTORS) ->
    forall k: sector_t do memory[write_port.tile].sector[k] = truth[write_port.tile] end;

-- every request returns, every write-back and invalidation completes
liveness "quiet unit"
  resets_off ->
    (phase != DRAIN
     & forall r: request_t do request[r].state = IDLE end
     & forall e: entry_t do !entry[e].valid end);
