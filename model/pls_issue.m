-- sizes
const
  PIXELS: 2;
  BANKS: 2;
  BYTES: 2;
  VALUES: 4;
  VARIABLES: BANKS * BYTES + BANKS + 1;
  JOBS: 5;
  QUEUE_DEPTH: 2;
  TILE_BLOCK: 6;
  TILE_BOUND: 8;
  BUSY_CHECK: true;

-- 0 is the design, and every other value plants one fault for the checks to find
  MUTANT: 0;

type
  pixel_t: 0..PIXELS - 1;
  bank_t: 0..BANKS - 1;
  byte_t: 0..BYTES - 1;
  value_t: 0..VALUES - 1;
  variable_t: 0..VARIABLES - 1;
  job_t: 0..JOBS - 1;
  flight_t: 0..QUEUE_DEPTH + 2;
  count_t: 0..QUEUE_DEPTH;
  slot_t: 0..QUEUE_DEPTH - 1;
  wait_t: 0..TILE_BOUND + 1;
  lanes_t: array [byte_t] of boolean;
  mask_t: array [bank_t] of lanes_t;
  kind_t: enum { READ, WRITE, DISABLED };

  request_t: record
    valid: boolean;
    kind: kind_t;
    pixel: pixel_t;
    variable: variable_t;
    data: value_t;
    seq: flight_t;
  end;

  writeback_t: record
    valid: boolean;
    merged: boolean;
    pixel: pixel_t;
    lanes: lanes_t;
    data: value_t;
  end;

  stage_t: record
    valid: boolean;
    seq: flight_t;
  end;

  tile_t: record
    valid: boolean;
    pixel: pixel_t;
    data: value_t;
    wait: wait_t;
  end;

-- only one byte of storage is kept: pixel 0, watch_bank, watch_byte. every
-- other byte is handled alike by the pipeline, and a start state is given
-- for each byte of the word, so this checks them all.
var
  watch_bank: bank_t;
  watch_byte: byte_t;
  memory: value_t;
  sram_out: value_t;
  pack_b: request_t;
  writeback: array [bank_t] of writeback_t;
  read_stage: stage_t;
  queue: array [slot_t] of flight_t;
  queue_count: count_t;
  tile: tile_t;
  tile_write: boolean;
  tile_mask: mask_t;

-- the watched byte after every shader write accepted so far
  shadow: value_t;
  in_flight: flight_t;
  leaked: count_t;

function covers(v: variable_t; b: bank_t; i: byte_t): boolean;
begin
  if v < BANKS * BYTES then
    return v = b * BYTES + i;
  elsif v < BANKS * BYTES + BANKS then
    return v - BANKS * BYTES = b;
  else
    return true;
  endif;
end;

function needs(v: variable_t; b: bank_t): boolean;
begin
  return exists i: byte_t do covers(v, b, i) endexists;
end;

function whole_word(v: variable_t; b: bank_t): boolean;
begin
  return forall i: byte_t do covers(v, b, i) endforall;
end;

function watched(p: pixel_t; b: bank_t): boolean;
begin
  return p = 0 & b = watch_bank;
end;

function tile_needs(b: bank_t): boolean;
begin
  if tile_write then
    return exists i: byte_t do tile_mask[b][i] endexists;
  else
    return true;
  endif;
end;

function tile_whole_word(b: bank_t): boolean;
begin
  return forall i: byte_t do tile_mask[b][i] endforall;
end;

function busy(p: pixel_t; b: bank_t): boolean;
begin
  return BUSY_CHECK & MUTANT != 1 & writeback[b].valid & writeback[b].pixel = p;
end;

-- mutant 1 merges in the cycle after the read and writes back one cycle later
function late_merge(): boolean;
begin
  return MUTANT = 1;
end;

-- tile job: a read of the whole pixel, or a write under one of four masks
ruleset job: job_t; b0: bank_t; i0: byte_t do
  startstate "tile job"
  var
    m: 0..15;
  begin
    switch job
      case 0: m := 0;
      case 1: m := 15;
      case 2: m := 12;
      case 3: m := 1;
      else m := 5;
    endswitch;
    watch_bank := b0;
    watch_byte := i0;
    tile_write := m != 0;
    for b: bank_t do
      for i: byte_t do
        tile_mask[b][i] := (m / (1 << (b * BYTES + i))) % 2 = 1;
      endfor;
    endfor;
    memory := 0;
    shadow := 0;
    if tile_write & tile_mask[b0][i0] then
      undefine shadow;
    endif;
    undefine sram_out;
    undefine pack_b;
    pack_b.valid := false;
    for b: bank_t do
      undefine writeback[b];
      writeback[b].valid := false;
    endfor;
    undefine read_stage;
    read_stage.valid := false;
    undefine queue;
    queue_count := 0;
    undefine tile;
    tile.valid := false;
    in_flight := 0;
    leaked := 0;
  end;
endruleset;

-- a shader request enters pack b, where requests are accepted in order
ruleset k: kind_t; p: pixel_t; v: variable_t; d: value_t do
  rule "shader request"
    !pack_b.valid
    & (k != DISABLED | (v = 0 & p = 0))
    & (d = 0 | (k = WRITE & watched(p, watch_bank) & covers(v, watch_bank, watch_byte)))
  ==>
  begin
    pack_b.valid := true;
    pack_b.kind := k;
    pack_b.seq := in_flight;
    in_flight := in_flight + 1;
    if k != DISABLED then
      pack_b.pixel := p;
      pack_b.variable := v;
    endif;
    if k = WRITE & watched(p, watch_bank) & covers(v, watch_bank, watch_byte) then
      pack_b.data := d;
      if !isundefined(shadow) then
        shadow := d;
      endif;
    endif;
  end;
endruleset;

-- the tile engine offers a pixel
ruleset p: pixel_t; d: value_t do
  rule "tile request"
    !tile.valid
    & (d = 0 | (tile_write & watched(p, watch_bank) & tile_mask[watch_bank][watch_byte]))
  ==>
  begin
    tile.valid := true;
    tile.pixel := p;
    tile.wait := 0;
    if tile_write & watched(p, watch_bank) & tile_mask[watch_bank][watch_byte] then
      tile.data := d;
    endif;
  end;
endruleset;

-- one rising edge, with the response credit of this cycle as take
ruleset take: boolean do
  rule "clock"
    true
  ==>
  var
    next_out: value_t;
    next_writeback: array [bank_t] of writeback_t;
    next_stage: stage_t;
    taken: array [bank_t] of boolean;
    accesses: array [bank_t] of 0..3;
    word: value_t;
    reserved: 0..QUEUE_DEPTH + 1;
    shader_go: boolean;
    tile_go: boolean;
    p: pixel_t;
  begin
    undefine next_out;
    for b: bank_t do
      undefine next_writeback[b];
      next_writeback[b].valid := false;
      taken[b] := false;
      accesses[b] := 0;
    endfor;
    undefine next_stage;
    next_stage.valid := false;
    reserved := queue_count;
    if read_stage.valid & MUTANT != 5 then
      reserved := reserved + 1;
    endif;
    reserved := reserved + leaked;

    -- response pop
    if take & queue_count > 0 then
      assert queue[0] = 0 "response out of order";
      for j: slot_t do
        if j + 1 < queue_count then
          assert queue[j + 1] > 0 "response out of order";
          queue[j] := queue[j + 1] - 1;
        endif;
      endfor;
      undefine queue[queue_count - 1];
      queue_count := queue_count - 1;
      if read_stage.valid then
        assert read_stage.seq > 0 "response out of order";
        read_stage.seq := read_stage.seq - 1;
      endif;
      if pack_b.valid then
        assert pack_b.seq > 0 "response out of order";
        pack_b.seq := pack_b.seq - 1;
      endif;
      in_flight := in_flight - 1;
    endif;

    -- rmw write-backs
    for b: bank_t do
      if writeback[b].valid then
        p := writeback[b].pixel;
        if late_merge() & !writeback[b].merged then
          next_writeback[b] := writeback[b];
          next_writeback[b].merged := true;
          if watched(p, b) & !writeback[b].lanes[watch_byte] then
            next_writeback[b].data := sram_out;
          endif;
        else
          if watched(p, b) then
            if writeback[b].lanes[watch_byte] | writeback[b].merged then
              word := writeback[b].data;
            elsif MUTANT = 7 then
              word := 0;
            else
              word := sram_out;
            endif;
            if !writeback[b].lanes[watch_byte] then
              assert word = memory "write-back changed a byte outside its variable";
            endif;
            memory := word;
          endif;
          taken[b] := true;
          accesses[b] := accesses[b] + 1;
        endif;
      endif;
    endfor;

    -- shader arbitration
    shader_go := false;
    if pack_b.valid & reserved < QUEUE_DEPTH then
      shader_go := true;
      if pack_b.kind != DISABLED then
        for b: bank_t do
          if needs(pack_b.variable, b) then
            if taken[b] | busy(pack_b.pixel, b) then
              shader_go := false;
            endif;
            if MUTANT != 2 & tile.valid & tile_needs(b) & tile.wait >= TILE_BLOCK then
              shader_go := false;
            endif;
          endif;
        endfor;
      endif;
    endif;

    -- tile arbitration
    tile_go := false;
    if tile.valid then
      tile_go := true;
      for b: bank_t do
        if tile_needs(b) then
          if taken[b] | busy(tile.pixel, b) then
            tile_go := false;
          endif;
          if MUTANT != 4 & shader_go & pack_b.kind != DISABLED & needs(pack_b.variable, b) then
            tile_go := false;
          endif;
        endif;
      endfor;
    endif;

    -- shader access
    if shader_go then
      if pack_b.kind != DISABLED then
        p := pack_b.pixel;
        for b: bank_t do
          if needs(pack_b.variable, b) then
            accesses[b] := accesses[b] + 1;
            if pack_b.kind = READ then
              if watched(p, b) & covers(pack_b.variable, b, watch_byte) & !isundefined(shadow) then
                assert memory = shadow "read data is not the latest earlier write";
              endif;
            elsif whole_word(pack_b.variable, b) then
              if watched(p, b) then
                memory := pack_b.data;
              endif;
            else
              if watched(p, b) then
                next_out := memory;
              endif;
              next_writeback[b].valid := true;
              next_writeback[b].merged := false;
              next_writeback[b].pixel := p;
              for i: byte_t do
                next_writeback[b].lanes[i] := covers(pack_b.variable, b, i);
              endfor;
              if watched(p, b) & covers(pack_b.variable, b, watch_byte) then
                next_writeback[b].data := pack_b.data;
              endif;
            endif;
          endif;
        endfor;
      endif;
      if MUTANT = 6 & pack_b.kind = DISABLED & leaked < QUEUE_DEPTH then
        leaked := leaked + 1;
      endif;
      if MUTANT = 3 & pack_b.kind = DISABLED then
        assert queue_count < QUEUE_DEPTH "output queue overflow";
        queue[queue_count] := pack_b.seq;
        queue_count := queue_count + 1;
      else
        next_stage.valid := true;
        next_stage.seq := pack_b.seq;
      endif;
      undefine pack_b;
      pack_b.valid := false;
    endif;

    -- read register into the output queue
    if read_stage.valid then
      assert queue_count < QUEUE_DEPTH "output queue overflow";
      queue[queue_count] := read_stage.seq;
      queue_count := queue_count + 1;
    endif;

    -- tile access
    if tile_go then
      p := tile.pixel;
      for b: bank_t do
        if tile_needs(b) then
          accesses[b] := accesses[b] + 1;
          if !tile_write then
            -- tile read data leaves on the tile response, which is not kept
          elsif tile_whole_word(b) then
            if watched(p, b) then
              memory := tile.data;
            endif;
          else
            if watched(p, b) then
              next_out := memory;
            endif;
            next_writeback[b].valid := true;
            next_writeback[b].merged := false;
            next_writeback[b].pixel := p;
            next_writeback[b].lanes := tile_mask[b];
            if watched(p, b) & tile_mask[b][watch_byte] then
              next_writeback[b].data := tile.data;
            endif;
          endif;
        endif;
      endfor;
      undefine tile;
      tile.valid := false;
    elsif tile.valid & tile.wait <= TILE_BOUND then
      tile.wait := tile.wait + 1;
    endif;

    for b: bank_t do
      assert accesses[b] <= 1 "two accesses to one bank in a cycle";
    endfor;

    if isundefined(next_out) then
      undefine sram_out;
    else
      sram_out := next_out;
    endif;
    writeback := next_writeback;
    read_stage := next_stage;
  end;
endruleset;

invariant "tile wait bound"
  tile.valid -> tile.wait <= TILE_BOUND;

liveness "shader request issues"
  !pack_b.valid;
