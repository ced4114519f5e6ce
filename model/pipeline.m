const
  TILES: 2;
  SLOTS: 2;
  ENTRIES: 2;
  REQUESTS: 2;
  SECTORS: 2;
  STALE: 0;
  DEPTH: 1;
  CLEAR_VALUE: 2;
  NO_RETURN: 1 + TILES + TILES * SECTORS;

type
  tile_t: 0..TILES-1;
  slot_t: 0..SLOTS-1;
  entry_t: 0..ENTRIES-1;
  request_t: 0..REQUESTS-1;
  sector_t: 0..SECTORS-1;
  step_t: 0..SECTORS;
  depth_t: 0..CLEAR_VALUE;
  count_t: 0..2;
  state_t: enum { CLEARED, PLANES, EXPANDED };
  footprint_t: enum { ROW0, COLUMN };
  ask_t: enum { IDLE, QUEUED, LOOKUP, OUTCOME, RETURNING };
  outcome_t: enum { HIT, WAIT, CLEAR_HIT, RESERVED, MISS };
  fetch_t: enum { NO_FETCH, PLANES_WANTED, PLANES_OUT, FILLING };
  line_t: enum { LINE_IDLE, LINE_WANTED, LINE_OUT };
  read_t: enum { READ_META, READ_PLANES, READ_SECTOR };
  writer_t: enum { WRITER_IDLE, WRITING, COMMITTED };
  return_t: 0..NO_RETURN;

  memory_rec: record
    state: state_t;
    sector: array [sector_t] of depth_t;
  end;

  request_rec: record
    state: ask_t;
    tile: tile_t;
    footprint: footprint_t;
    outcome: outcome_t;
    slot: slot_t;
    data: depth_t;
  end;

  cache_rec: record
    valid: boolean;
    state: state_t;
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
    stamped: boolean;
    tile: tile_t;
    slot: slot_t;
  end;

  writer_rec: record
    state: writer_t;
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

  data_return_rec: record
    busy: boolean;
    data: depth_t;
  end;

  line_return_rec: record
    busy: boolean;
    state: array [tile_t] of state_t;
  end;

var
  -- l2 contents and the backend
  memory: array [tile_t] of memory_rec;
  truth: array [tile_t] of depth_t;
  retired: boolean;
  resets_off: boolean;
  sent: boolean;
  lookup_taken: boolean;
  evicting: 0..SLOTS;

  -- sampler and pipeline registers
  request: array [request_t] of request_rec;

  -- unit
  cache: array [tile_t] of cache_rec;
  line: line_t;
  line_waiting: array [tile_t] of boolean;
  slot: array [slot_t] of slot_rec;
  entry: array [entry_t] of entry_rec;
  writer: writer_rec;
  epoch_known: boolean;
  epoch_passed: boolean;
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

function evictable(s: slot_t): boolean;
begin
  return slot[s].valid & !slot[s].pinned & slot[s].fetch = NO_FETCH;
end;

function return_busy(choice: return_t): boolean;
begin
  if choice = 0 then return line_return.busy; end;
  if choice <= TILES then return planes_return[choice - 1].busy; end;
  return sector_return[(choice - 1 - TILES) / SECTORS][(choice - 1 - TILES) % SECTORS].busy;
end;

procedure drop_slot(s: slot_t);
begin
  if slot[s].valid then fetches[slot[s].tile] := 0; end;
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
  entry[e].stamped := false;
  undefine entry[e].tile;
  undefine entry[e].slot;
end;

procedure drop_request(r: request_t);
begin
  request[r].state := IDLE;
  undefine request[r].tile;
  undefine request[r].footprint;
  undefine request[r].outcome;
  undefine request[r].slot;
  undefine request[r].data;
end;

procedure requeue(r: request_t);
begin
  request[r].state := QUEUED;
  undefine request[r].outcome;
  undefine request[r].slot;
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
    undefine line_return.state[t];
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
  for r: request_t do drop_request(r); end;
  for t: tile_t do
    cache[t].valid := false;
    undefine cache[t].state;
    line_waiting[t] := false;
    fetches[t] := 0;
  end;
  line := LINE_IDLE;
  for s: slot_t do
    slot[s].valid := false;
    drop_slot(s);
  end;
  for e: entry_t do drop_entry(e); end;
  writer.state := WRITER_IDLE;
  undefine writer.entry;
  undefine writer.step;
  epoch_known := false;
  epoch_passed := false;
  clear_read_port();
  clear_write_port();
end;

procedure count_fetch(t: tile_t);
begin
  assert fetches[t] = 0 "second fetch of a staged tile";
  fetches[t] := fetches[t] + 1;
end;

-- l2 takes a read as memory is now
procedure accept_read();
begin
  switch read_port.kind
  case READ_META:
    assert !(write_port.valid & write_port.step = SECTORS) "metadata read while a metadata write is pending";
    assert !line_return.busy "two reads of one metadata line";
    line_return.busy := true;
    for t: tile_t do line_return.state[t] := memory[t].state; end;
  case READ_PLANES:
    assert !planes_return[read_port.tile].busy "two reads of one compressed form";
    planes_return[read_port.tile].busy := true;
    planes_return[read_port.tile].data := truth[read_port.tile];
  case READ_SECTOR:
    assert !sector_return[read_port.tile][read_port.sector].busy "two reads of one sector";
    sector_return[read_port.tile][read_port.sector].busy := true;
    sector_return[read_port.tile][read_port.sector].data :=
      memory[read_port.tile].sector[read_port.sector];
  end;
  clear_read_port();
end;

procedure accept_write();
begin
  if write_port.step < SECTORS then
    memory[write_port.tile].sector[write_port.step] := write_port.data;
  else
    assert forall k: sector_t do memory[write_port.tile].sector[k] = truth[write_port.tile] end
      "metadata write before its sectors";
    memory[write_port.tile].state := EXPANDED;
  end;
  clear_write_port();
end;

-- the tiles are alike, so one order of each pair is enough; these three pairs reach every outcome
ruleset pair: 0..2 do
startstate "memory"
  for t: tile_t do
    switch pair
    case 0: if t = 0 then memory[t].state := CLEARED; else memory[t].state := PLANES; end;
    case 1: memory[t].state := PLANES;
    else if t = 0 then memory[t].state := PLANES; else memory[t].state := EXPANDED; end;
    end;
    for k: sector_t do
      if memory[t].state = EXPANDED then
        memory[t].sector[k] := DEPTH;
      else
        memory[t].sector[k] := STALE;
      end;
    end;
    if memory[t].state = CLEARED then truth[t] := CLEAR_VALUE; else truth[t] := DEPTH; end;
  end;
  retired := false;
  resets_off := false;
  sent := false;
  lookup_taken := false;
  evicting := 0;
  clear_unit();
  clear_returns();
end;
end;

-- one clock edge; every ruleset parameter is a port input or an arbitration choice
ruleset
  pick: 0..REQUESTS;
  read_ready: boolean;
  write_ready: boolean;
  l2_return: return_t
do
  rule "clock"
    (pick > 0 -> (request[pick - 1].state = QUEUED & !lookup_taken))
    & (read_ready -> read_port.valid)
    & (write_ready -> write_port.valid)
    & (l2_return < NO_RETURN -> return_busy(l2_return))
  ==>
  var
    next_request: array [request_t] of request_rec;
    next_slot: array [slot_t] of slot_rec;
    next_entry: array [entry_t] of entry_rec;
    next_cache: array [tile_t] of cache_rec;
    next_line: line_t;
    next_waiting: array [tile_t] of boolean;
    t: tile_t;
    s: slot_t;
    r: request_t;
    hit: boolean;
    value: depth_t;
    free: boolean;
    opened: boolean;
    issued: boolean;
    written: boolean;
  begin
    next_request := request;
    next_slot := slot;
    next_entry := entry;
    next_cache := cache;
    next_line := line;
    next_waiting := line_waiting;

    -- return stage
    for q: request_t do
      if request[q].state = RETURNING then
        assert request[q].data = truth[request[q].tile] "return differs from the tile's depth";
        next_request[q].state := IDLE;
        undefine next_request[q].tile;
        undefine next_request[q].footprint;
        undefine next_request[q].data;
      end;
    end;

    -- outcome stage
    for q: request_t do
      if request[q].state = OUTCOME then
        t := request[q].tile;
        switch request[q].outcome
        case HIT:
          s := request[q].slot;
          assert slot[s].valid & slot[s].tile = t "hit slot changed hands";
          undefine value;
          for k: sector_t do
            if needs(request[q].footprint, k) then
              if isundefined(value) then
                value := slot[s].data[k];
              else
                assert value = slot[s].data[k] "footprint mixes two versions";
              end;
            end;
          end;
          next_request[q].data := value;
          next_request[q].state := RETURNING;
          undefine next_request[q].outcome;
          undefine next_request[q].slot;
        case CLEAR_HIT:
          next_request[q].data := CLEAR_VALUE;
          next_request[q].state := RETURNING;
          undefine next_request[q].outcome;
          undefine next_request[q].slot;
        case RESERVED:
          for e: entry_t do
            if entry[e].valid & !entry[e].stamped & entry[e].tile = t then
              next_entry[e].stamped := true;
            end;
          end;
          next_request[q].state := QUEUED;
          undefine next_request[q].outcome;
          undefine next_request[q].slot;
        case MISS:
          next_waiting[t] := true;
          if line = LINE_IDLE then next_line := LINE_WANTED; end;
          next_request[q].state := QUEUED;
          undefine next_request[q].outcome;
          undefine next_request[q].slot;
        case WAIT:
          next_request[q].state := QUEUED;
          undefine next_request[q].outcome;
          undefine next_request[q].slot;
        end;
      end;
    end;

    -- lookup stage: tags and cache as they stand, reservation written at this edge
    if pick > 0 then
      r := pick - 1;
      t := request[r].tile;
      next_request[r].state := OUTCOME;
      if staged(t) then
        s := slot_of(t);
        hit := true;
        for k: sector_t do
          if needs(request[r].footprint, k) & !slot[s].ready[k] then hit := false; end;
        end;
        if hit then
          next_request[r].outcome := HIT;
          next_request[r].slot := s;
        else
          next_request[r].outcome := WAIT;
        end;
      elsif cache[t].valid then
        if cache[t].state = CLEARED then
          next_request[r].outcome := CLEAR_HIT;
        else
          free := false;
          for k: slot_t do
            if !free & !slot[k].valid then
              free := true;
              s := k;
            end;
          end;
          if free then
            next_request[r].outcome := RESERVED;
            next_slot[s].valid := true;
            next_slot[s].tile := t;
            next_slot[s].pinned := false;
            for k: sector_t do
              next_slot[s].issued[k] := false;
              next_slot[s].ready[k] := false;
            end;
            if cache[t].state = PLANES then
              next_slot[s].fetch := PLANES_WANTED;
              opened := false;
              for e: entry_t do
                if !opened & !entry[e].valid then
                  opened := true;
                  next_entry[e].valid := true;
                  next_entry[e].stamped := false;
                  next_entry[e].tile := t;
                  next_entry[e].slot := s;
                  next_slot[s].pinned := true;
                end;
              end;
            else
              next_slot[s].fetch := FILLING;
              count_fetch(t);
            end;
          else
            next_request[r].outcome := WAIT;
          end;
        end;
      else
        next_request[r].outcome := MISS;
      end;
    end;

    -- slot taken by a lookup outside the model
    if evicting > 0 then
      fetches[slot[evicting - 1].tile] := 0;
      next_slot[evicting - 1].valid := false;
      undefine next_slot[evicting - 1].tile;
      for k: sector_t do
        next_slot[evicting - 1].ready[k] := false;
        undefine next_slot[evicting - 1].data[k];
      end;
    end;

    -- l2 read returns, written at this edge
    if l2_return < NO_RETURN then
      if l2_return = 0 then
        assert line = LINE_OUT "line return not expected";
        for u: tile_t do
          if line_waiting[u] & !cache[u].valid then
            next_cache[u].valid := true;
            next_cache[u].state := line_return.state[u];
          end;
          next_waiting[u] := false;
        end;
        next_line := LINE_IDLE;
        line_return.busy := false;
        for u: tile_t do undefine line_return.state[u]; end;
      elsif l2_return <= TILES then
        t := l2_return - 1;
        assert staged(t) "planes return for no slot";
        s := slot_of(t);
        assert slot[s].fetch = PLANES_OUT "planes return not expected";
        for k: sector_t do
          next_slot[s].data[k] := planes_return[t].data;
          next_slot[s].ready[k] := true;
        end;
        next_slot[s].fetch := NO_FETCH;
        planes_return[t].busy := false;
        undefine planes_return[t].data;
      else
        t := (l2_return - 1 - TILES) / SECTORS;
        assert staged(t) "sector return for no slot";
        s := slot_of(t);
        alias k: (l2_return - 1 - TILES) % SECTORS do
          assert slot[s].fetch = FILLING & slot[s].issued[k] & !slot[s].ready[k] "sector return not expected";
          next_slot[s].data[k] := sector_return[t][k].data;
          next_slot[s].ready[k] := true;
          if forall j: sector_t do j = k | slot[s].ready[j] end then
            next_slot[s].fetch := NO_FETCH;
            for j: sector_t do next_slot[s].issued[j] := false; end;
          end;
          sector_return[t][k].busy := false;
          undefine sector_return[t][k].data;
        end;
      end;
    end;

    -- l2 read request port
    if read_ready then accept_read(); end;
    issued := false;
    if !read_port.valid then
      if line = LINE_WANTED & writer.state = WRITER_IDLE then
        read_port.valid := true;
        read_port.kind := READ_META;
        next_line := LINE_OUT;
        issued := true;
      end;
      for k: slot_t do
        if !issued & slot[k].valid & slot[k].fetch = PLANES_WANTED then
          count_fetch(slot[k].tile);
          read_port.valid := true;
          read_port.kind := READ_PLANES;
          read_port.tile := slot[k].tile;
          next_slot[k].fetch := PLANES_OUT;
          issued := true;
        end;
      end;
      for k: slot_t do
        for j: sector_t do
          if !issued & slot[k].valid & slot[k].fetch = FILLING & !slot[k].issued[j] then
            read_port.valid := true;
            read_port.kind := READ_SECTOR;
            read_port.tile := slot[k].tile;
            read_port.sector := j;
            next_slot[k].issued[j] := true;
            issued := true;
          end;
        end;
      end;
    end;

    -- write-back
    written := false;
    if write_ready then
      written := true;
      accept_write();
    end;
    switch writer.state
    case WRITER_IDLE:
      for e: entry_t do
        if writer.state = WRITER_IDLE & entry[e].valid & entry[e].stamped & epoch_known & epoch_passed
           & slot[entry[e].slot].fetch = NO_FETCH then
          writer.state := WRITING;
          writer.entry := e;
          writer.step := 0;
        end;
      end;
    case WRITING:
      if written then
        if writer.step = SECTORS then
          writer.state := COMMITTED;
        else
          writer.step := writer.step + 1;
        end;
      end;
    case COMMITTED:
      alias e: writer.entry do
        t := entry[e].tile;
        if cache[t].valid then next_cache[t].state := EXPANDED; end;
        next_slot[entry[e].slot].pinned := false;
        next_entry[e].valid := false;
        next_entry[e].stamped := false;
        undefine next_entry[e].tile;
        undefine next_entry[e].slot;
      end;
      writer.state := WRITER_IDLE;
      undefine writer.entry;
      undefine writer.step;
    end;
    -- the metadata write waits for a line read already out, which would return the old state
    if writer.state = WRITING & !write_port.valid & (writer.step = SECTORS -> line != LINE_OUT) then
      alias e: writer.entry do
        s := entry[e].slot;
        assert slot[s].valid & slot[s].pinned & slot[s].tile = entry[e].tile "write-back slot lost";
        write_port.valid := true;
        write_port.tile := entry[e].tile;
        write_port.step := writer.step;
        if writer.step < SECTORS then
          write_port.data := slot[s].data[writer.step];
        end;
      end;
    end;

    request := next_request;
    slot := next_slot;
    entry := next_entry;
    cache := next_cache;
    line := next_line;
    line_waiting := next_waiting;
    sent := false;
    lookup_taken := false;
    evicting := 0;
  end;
end;

-- inputs that take effect at the coming edge
ruleset r: request_t; t: tile_t; f: footprint_t do
  rule "sampler sends"
    !sent & request[r].state = IDLE
  ==>
  begin
    request[r].state := QUEUED;
    request[r].tile := t;
    request[r].footprint := f;
    sent := true;
  end;
end;

-- a lookup for a tile outside the model takes the stage and evicts a slot
ruleset s: slot_t do
  rule "slot taken by another tile"
    !lookup_taken & evictable(s)
  ==>
  begin
    lookup_taken := true;
    evicting := s + 1;
  end;
end;

rule "epoch notification"
  !epoch_known | epoch_passed != retired
==>
begin
  epoch_known := true;
  epoch_passed := retired;
end;

rule "epoch retires"
  !retired
==>
begin
  retired := true;
end;

-- the l2 may still take what the ports hold at the first reset edge, then drops every read
ruleset read_ready: boolean; write_ready: boolean do
  rule "reset"
    !resets_off & (read_ready -> read_port.valid) & (write_ready -> write_port.valid)
  ==>
  begin
    if write_ready then accept_write(); end;
    clear_unit();
    clear_returns();
    sent := false;
    lookup_taken := false;
    evicting := 0;
  end;
end;

rule "no more resets"
  !resets_off
==>
begin
  resets_off := true;
end;

invariant "expanded memory holds the expansion"
  forall t: tile_t do
    memory[t].state = EXPANDED ->
      forall k: sector_t do memory[t].sector[k] = truth[t] end
  end;

-- the entry trails memory for the one cycle between the metadata handshake and the update
invariant "cache agrees with memory"
  forall t: tile_t do
    cache[t].valid ->
      (cache[t].state = memory[t].state
       | (writer.state = COMMITTED & entry[writer.entry].tile = t & cache[t].state = PLANES))
  end;

invariant "one slot a tile"
  forall a: slot_t do forall b: slot_t do
    (a != b & slot[a].valid & slot[b].valid) -> slot[a].tile != slot[b].tile
  end end;

invariant "one tracker entry a tile"
  forall a: entry_t do forall b: entry_t do
    (a != b & entry[a].valid & entry[b].valid) -> entry[a].tile != entry[b].tile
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

-- every request returns and every write-back completes
liveness "quiet unit"
  resets_off ->
    (forall r: request_t do request[r].state = IDLE end
     & forall e: entry_t do !entry[e].valid end);
