-- ============================================================================
-- rtx_scheduler.m  Lookahead bank scheduler, cycle by cycle
-- ============================================================================

const
  LINE_COUNT     : 2;
  COLUMN_COUNT   : 2;     -- line n in column n mod COLUMN_COUNT
  LOOKAHEAD      : 3;
  BANK_COUNT     : 2;
  STAGING_DEPTH  : 5;     -- LOOKAHEAD plus the two bank stages
  BLOCK_LENGTH   : 5;     -- I, with D = 2
  DEPTH_STEP     : 1;     -- D - 1
  INVERSE_DEPTH  : 3;     -- DINV, D^-1 mod I
  DSTEP          : 3;     -- (D - 1) DINV
  DWRAP          : 5;     -- (D - 1) I
  MAX_DELAY      : 4;     -- (D - 1)(I - 1)
  BUFFER_LENGTH  : 5;     -- L, largest delay plus one
  TAG_COUNT      : 10;    -- byte count modulo, a multiple of 2L and STAGING_DEPTH

  -- Grant rule
  --   0  oldest eligible request of the bank
  --   1  oldest request of the bank, idle behind a read that is not eligible
  --   2  oldest request of each bank and of each bypass port, then one read
  --      or bypass per line, the oldest, with the other ports of the line idle
  --   3  rule 2 without the line check
  --   4  rule 2, a bank whose read loses the line check serves its oldest write
  --   5  rule 2, a line with two or more reads among the candidates gets none
  SCHEDULER_RULE : 2;
  STAGING_WRITE  : 1;     -- 1 at the byte's seq, 0 in arrival order

type
  line_t    : 0..LINE_COUNT-1;
  row_t     : 0..LOOKAHEAD-1;
  bank_t    : 0..BANK_COUNT-1;
  address_t : 0..BUFFER_LENGTH-1;
  branch_t  : 0..BLOCK_LENGTH;
  delay_t   : 0..MAX_DELAY;
  column_t  : 0..COLUMN_COUNT-1;
  port_t    : 0..BANK_COUNT+COLUMN_COUNT-1;   -- banks, then a bypass port per column
  seq_t     : 0..STAGING_DEPTH-1;
  credit_t  : 0..STAGING_DEPTH;
  tag_t     : 0..TAG_COUNT-1;
  lap_t     : 0..1;
  input_t   : 0..(1 << LINE_COUNT) - 1;
  grant_t   : array [row_t] of array [line_t] of boolean;

  request_t : record
    valid          : boolean;
    write_pending  : boolean;
    read_pending   : boolean;
    bypass         : boolean;
    write_address  : address_t;
    read_address   : address_t;
    seq            : seq_t;
    tag            : tag_t;       -- byte number, for the checks
    source_written : boolean;
  end;

  window_row_t : record
    valid : boolean;
    slot  : array [line_t] of request_t;
  end;

  stage_t : record
    valid          : boolean;
    write          : boolean;
    line           : line_t;
    address        : address_t;
    lap            : lap_t;       -- data, as the lap in which it was written
    data_valid     : boolean;
    seq            : seq_t;
    tag            : tag_t;
    source_written : boolean;
  end;

  generator_t : record
    write_address : address_t;
    branch        : branch_t;
    delay         : delay_t;
    seq           : seq_t;
    tag           : tag_t;
    byte_count    : delay_t;     -- saturates at MAX_DELAY
  end;

  cell_t : record
    valid : boolean;
    lap   : lap_t;
  end;

  entry_t : record
    filled : boolean;
    tag    : tag_t;
  end;

var
  -- ==========================================================================
  -- Address generators and window
  -- ==========================================================================
  generator : array [line_t] of generator_t;
  window    : array [row_t] of window_row_t;

  -- ==========================================================================
  -- Bank pipeline
  -- ==========================================================================
  command         : array [bank_t] of stage_t;
  readback        : array [bank_t] of stage_t;
  bypass_command  : array [line_t] of stage_t;
  bypass_readback : array [line_t] of stage_t;
  memory          : array [line_t] of array [address_t] of cell_t;

  -- ==========================================================================
  -- Staging
  -- ==========================================================================
  staging   : array [line_t] of array [seq_t] of entry_t;
  head      : array [line_t] of seq_t;
  pop_tag   : array [line_t] of tag_t;
  in_flight : array [line_t] of credit_t;

-- ============================================================================
-- Line profile and bank mapping
-- ============================================================================

function bank_of(n : line_t; a : address_t) : bank_t;
begin
  return (a + n) % BANK_COUNT;
end;

function column_of(n : line_t) : column_t;
begin
  return n % COLUMN_COUNT;
end;

function lap_of(tag : tag_t) : lap_t;
begin
  return (tag / BUFFER_LENGTH) % 2;
end;

-- Both lines run I = 5, D = 2, with delays 0, 3, 1, 4, 2 in turn.
function branch_of(tag : tag_t) : branch_t;
begin
  return (tag * INVERSE_DEPTH) % BLOCK_LENGTH;
end;

-- ============================================================================
-- Window queries
-- ============================================================================

function bit_of(mask : input_t; n : line_t) : boolean;
begin
  return (mask / (1 << n)) % 2 = 1;
end;

function window_full() : boolean;
begin
  return forall k : row_t do window[k].valid endforall;
end;

function accepts(n : line_t) : boolean;
begin
  return !window_full() & in_flight[n] < STAGING_DEPTH;
end;

-- Age order is row, then slot, then the write before the read of one byte.

function read_port(k : row_t; n : line_t) : port_t;
begin
  if window[k].slot[n].bypass then
    return BANK_COUNT + column_of(n);
  endif;
  return bank_of(n, window[k].slot[n].read_address);
end;

-- True when bank b holds a pending request older than the write (or read)
-- of slot n in row k.
function older_on_bank(k : row_t; n : line_t; write : boolean; b : bank_t) : boolean;
begin
  for k2 : row_t do
    for n2 : line_t do
      if window[k2].valid & window[k2].slot[n2].valid then
        if k2 < k | (k2 = k & n2 < n) then
          if window[k2].slot[n2].write_pending
             & bank_of(n2, window[k2].slot[n2].write_address) = b then
            return true;
          endif;
          if window[k2].slot[n2].read_pending & read_port(k2, n2) = b then
            return true;
          endif;
        elsif k2 = k & n2 = n & !write then
          if window[k2].slot[n2].write_pending
             & bank_of(n2, window[k2].slot[n2].write_address) = b then
            return true;
          endif;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- Rules 0 and 1.  A read or bypass is eligible only as the oldest pending
-- read of its line.
procedure arbitrate_eligible(var write_grant : grant_t; var read_grant : grant_t);
var
  eligible : grant_t;
  seen     : array [line_t] of boolean;
  claimed  : array [bank_t] of boolean;
  bank     : bank_t;
begin
  for n : line_t do
    seen[n] := false;
  endfor;
  for k : row_t do
    for n : line_t do
      write_grant[k][n] := false;
      read_grant[k][n] := false;
      eligible[k][n] := !seen[n];
      if window[k].valid & window[k].slot[n].valid & window[k].slot[n].read_pending then
        seen[n] := true;
      endif;
    endfor;
  endfor;

  for b : bank_t do
    claimed[b] := false;
  endfor;
  for k : row_t do
    for n : line_t do
      if window[k].valid & window[k].slot[n].valid then
        if window[k].slot[n].write_pending then
          bank := bank_of(n, window[k].slot[n].write_address);
          if !claimed[bank] then
            claimed[bank] := true;
            write_grant[k][n] := true;
          endif;
        endif;
        if window[k].slot[n].read_pending then
          if window[k].slot[n].bypass then
            read_grant[k][n] := eligible[k][n];
          else
            bank := bank_of(n, window[k].slot[n].read_address);
            if !claimed[bank] then
              if eligible[k][n] then
                claimed[bank] := true;
                read_grant[k][n] := true;
              elsif SCHEDULER_RULE = 1 then
                -- An ineligible read still holds its bank for the cycle, so
                -- that a younger write to its address cannot pass it.
                claimed[bank] := true;
              endif;
            endif;
          endif;
        endif;
      endif;
    endfor;
  endfor;
end;

-- Rules 2 to 5.  Each bank and each bypass port offers its oldest pending
-- request as its candidate.
procedure arbitrate_oldest(var write_grant : grant_t; var read_grant : grant_t);
var
  found       : array [port_t] of boolean;
  first_row   : array [port_t] of row_t;
  first_line  : array [port_t] of line_t;
  first_write : array [port_t] of boolean;
  lost        : array [bank_t] of boolean;
  reads       : array [line_t] of 0..BANK_COUNT + 1;
  granted     : array [line_t] of boolean;
  grant       : boolean;
  port        : port_t;
begin
  for p : port_t do
    found[p] := false;
  endfor;
  for b : bank_t do
    lost[b] := false;
  endfor;
  for n : line_t do
    reads[n] := 0;
    granted[n] := false;
  endfor;
  for k : row_t do
    for n : line_t do
      write_grant[k][n] := false;
      read_grant[k][n] := false;
    endfor;
  endfor;

  -- Candidates
  for k : row_t do
    for n : line_t do
      if window[k].valid & window[k].slot[n].valid then
        if window[k].slot[n].write_pending then
          port := bank_of(n, window[k].slot[n].write_address);
          if !found[port] then
            found[port] := true;
            first_row[port] := k;
            first_line[port] := n;
            first_write[port] := true;
          endif;
        endif;
        if window[k].slot[n].read_pending then
          port := read_port(k, n);
          if !found[port] then
            found[port] := true;
            first_row[port] := k;
            first_line[port] := n;
            first_write[port] := false;
            reads[n] := reads[n] + 1;
          endif;
        endif;
      endif;
    endfor;
  endfor;

  -- Line check on read and bypass candidates, oldest first
  for k : row_t do
    for n : line_t do
      if window[k].valid & window[k].slot[n].valid & window[k].slot[n].read_pending then
        port := read_port(k, n);
        if !first_write[port] & first_row[port] = k & first_line[port] = n then
          if SCHEDULER_RULE = 3 then
            grant := true;
          elsif SCHEDULER_RULE = 5 then
            grant := reads[n] = 1;
          else
            grant := !granted[n];
          endif;
          read_grant[k][n] := grant;
          granted[n] := true;
          if !grant & port < BANK_COUNT then
            lost[port] := true;
          endif;
        endif;
      endif;
    endfor;
  endfor;

  -- Write candidates
  for b : bank_t do
    if found[b] & first_write[b] then
      write_grant[first_row[b]][first_line[b]] := true;
    elsif SCHEDULER_RULE = 4 & lost[b] then
      grant := false;
      for k : row_t do
        for n : line_t do
          if !grant & window[k].valid & window[k].slot[n].valid & window[k].slot[n].write_pending
             & bank_of(n, window[k].slot[n].write_address) = b then
            write_grant[k][n] := true;
            grant := true;
          endif;
        endfor;
      endfor;
    endif;
  endfor;
end;

procedure arbitrate(var write_grant : grant_t; var read_grant : grant_t);
begin
  if SCHEDULER_RULE <= 1 then
    arbitrate_eligible(write_grant, read_grant);
  else
    arbitrate_oldest(write_grant, read_grant);
  endif;
end;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_entry(var e : entry_t);
begin
  undefine e;
  e.filled := false;
end;

-- Staging write of one byte, at its seq or, in the rejected form, behind the
-- bytes already held.
procedure write_staging(s : stage_t);
var
  held  : 0..STAGING_DEPTH;
  entry : seq_t;
begin
  if STAGING_WRITE = 1 then
    entry := s.seq;
  else
    held := 0;
    for e : seq_t do
      if staging[s.line][e].filled then
        held := held + 1;
      endif;
    endfor;
    entry := (head[s.line] + held) % STAGING_DEPTH;
  endif;
  assert !staging[s.line][entry].filled "staging entry overwritten";
  staging[s.line][entry].filled := true;
  staging[s.line][entry].tag := s.tag;
end;

procedure clear_request(var r : request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_row(var w : window_row_t);
begin
  w.valid := false;
  for n : line_t do
    clear_request(w.slot[n]);
  endfor;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for n : line_t do
    generator[n].write_address := 0;
    generator[n].branch := 0;
    generator[n].delay := 0;
    generator[n].seq := 0;
    generator[n].tag := 0;
    generator[n].byte_count := 0;
    clear_stage(bypass_command[n]);
    clear_stage(bypass_readback[n]);
    for a : address_t do
      memory[n][a].valid := false;
      undefine memory[n][a].lap;
    endfor;
    for e : seq_t do
      clear_entry(staging[n][e]);
    endfor;
    head[n] := 0;
    pop_tag[n] := 0;
    in_flight[n] := 0;
  endfor;
  for k : row_t do
    clear_row(window[k]);
  endfor;
  for b : bank_t do
    clear_stage(command[b]);
    clear_stage(readback[b]);
  endfor;
end;

-- ============================================================================
-- One clk_il cycle
-- ============================================================================

-- Inputs of the cycle: a byte at the head of each line's ingress FIFO, and a
-- lane pop of each line.  Pops return their credit at once, the most bytes
-- in flight that the credit loop allows.
ruleset arrivals : input_t; pops : input_t do
  rule "clock"
    forall n : line_t do
      (!bit_of(arrivals, n) | accepts(n)) & (!bit_of(pops, n) | staging[n][head[n]].filled)
    endforall
  ==>
  var
    write_grant : grant_t;
    read_grant  : grant_t;
    staged      : array [line_t] of boolean;
    arrive      : array [line_t] of boolean;
    pop         : array [line_t] of boolean;
    stage       : stage_t;
    request     : request_t;
    fill        : 0..LOOKAHEAD;
    retire      : boolean;
    expected    : lap_t;
    source      : tag_t;
    read_bank   : bank_t;
    write_bank  : bank_t;
  begin
    for n : line_t do
      arrive[n] := bit_of(arrivals, n);
      pop[n] := bit_of(pops, n);
    endfor;

    -- Grants from the registered window
    arbitrate(write_grant, read_grant);

    -- Bank order, which rule 0 gives up by design
    for k : row_t do
      for n : line_t do
        if SCHEDULER_RULE != 0 & write_grant[k][n] then
          assert !older_on_bank(k, n, true, bank_of(n, window[k].slot[n].write_address))
                 "request passes an older one on its bank";
        endif;
        if SCHEDULER_RULE != 0 & read_grant[k][n] & !window[k].slot[n].bypass then
          assert !older_on_bank(k, n, false, bank_of(n, window[k].slot[n].read_address))
                 "request passes an older one on its bank";
        endif;
      endfor;
    endfor;

    -- Same-address order
    for k : row_t do
      for n : line_t do
        if write_grant[k][n] then
          assert !exists k2 : row_t do
                   k2 < k & window[k2].valid & window[k2].slot[n].valid
                   & window[k2].slot[n].read_pending & !window[k2].slot[n].bypass
                   & window[k2].slot[n].read_address = window[k].slot[n].write_address
                 endexists "write passes an older read of its address";
        endif;
        if read_grant[k][n] & !window[k].slot[n].bypass then
          assert !exists k2 : row_t do
                   k2 < k & window[k2].valid & window[k2].slot[n].valid
                   & window[k2].slot[n].write_pending
                   & window[k2].slot[n].write_address = window[k].slot[n].read_address
                 endexists "read passes an older write of its address";
        endif;
      endfor;
    endfor;

    -- Lane pops
    for n : line_t do
      if pop[n] then
        assert staging[n][head[n]].tag = pop_tag[n] "lane byte out of order";
        clear_entry(staging[n][head[n]]);
        head[n] := (head[n] + 1) % STAGING_DEPTH;
        pop_tag[n] := (pop_tag[n] + 1) % TAG_COUNT;
        in_flight[n] := in_flight[n] - 1;
      endif;
    endfor;

    -- Staging writes from the read data registers
    for n : line_t do
      staged[n] := false;
    endfor;
    for b : bank_t do
      if readback[b].valid then
        assert !staged[readback[b].line] "two staging writes of one line in a cycle";
        staged[readback[b].line] := true;
        if readback[b].source_written then
          source := (readback[b].tag + TAG_COUNT
                     - branch_of(readback[b].tag) * DEPTH_STEP)
                    % TAG_COUNT;
          expected := lap_of(source);
          assert readback[b].data_valid & readback[b].lap = expected "read returns the wrong byte";
        endif;
        write_staging(readback[b]);
      endif;
    endfor;
    for n : line_t do
      if bypass_readback[n].valid then
        assert !staged[n] "two staging writes of one line in a cycle";
        staged[n] := true;
        write_staging(bypass_readback[n]);
      endif;
    endfor;

    -- Bank access from the command registers
    for b : bank_t do
      if command[b].valid & !command[b].write then
        stage := command[b];
        if memory[stage.line][stage.address].valid then
          stage.data_valid := true;
          stage.lap := memory[stage.line][stage.address].lap;
        else
          stage.data_valid := false;
          undefine stage.lap;
        endif;
        readback[b] := stage;
      else
        clear_stage(readback[b]);
      endif;
    endfor;
    for b : bank_t do
      if command[b].valid & command[b].write then
        memory[command[b].line][command[b].address].valid := true;
        memory[command[b].line][command[b].address].lap := command[b].lap;
      endif;
    endfor;
    for n : line_t do
      bypass_readback[n] := bypass_command[n];
    endfor;

    -- Command registers from the grants
    for b : bank_t do
      clear_stage(command[b]);
    endfor;
    for n : line_t do
      clear_stage(bypass_command[n]);
    endfor;
    for k : row_t do
      for n : line_t do
        if write_grant[k][n] then
          write_bank := bank_of(n, window[k].slot[n].write_address);
          assert !command[write_bank].valid "two accesses granted on one bank";
          command[write_bank].valid := true;
          command[write_bank].write := true;
          command[write_bank].line := n;
          command[write_bank].address := window[k].slot[n].write_address;
          command[write_bank].lap := lap_of(window[k].slot[n].tag);
          window[k].slot[n].write_pending := false;
        endif;
        if read_grant[k][n] then
          clear_stage(stage);
          stage.valid := true;
          stage.write := false;
          stage.line := n;
          stage.seq := window[k].slot[n].seq;
          stage.tag := window[k].slot[n].tag;
          stage.source_written := window[k].slot[n].source_written;
          if window[k].slot[n].bypass then
            stage.data_valid := true;
            stage.lap := lap_of(window[k].slot[n].tag);
            bypass_command[n] := stage;
          else
            read_bank := bank_of(n, window[k].slot[n].read_address);
            assert !command[read_bank].valid "two accesses granted on one bank";
            stage.address := window[k].slot[n].read_address;
            command[read_bank] := stage;
          endif;
          window[k].slot[n].read_pending := false;
        endif;
      endfor;
    endfor;

    -- Retire the oldest row once every request in it is granted
    fill := 0;
    for k : row_t do
      if window[k].valid then
        fill := fill + 1;
      endif;
    endfor;
    retire := window[0].valid
            & forall n : line_t do
                !window[0].slot[n].valid
                | (!window[0].slot[n].write_pending & !window[0].slot[n].read_pending)
              endforall;
    if retire then
      for k : row_t do
        if k < LOOKAHEAD - 1 then
          window[k] := window[k + 1];
        endif;
      endfor;
      clear_row(window[LOOKAHEAD - 1]);
      fill := fill - 1;
    endif;

    -- Intake of one row
    if arrivals != 0 then
      window[fill].valid := true;
      for n : line_t do
        if arrive[n] then
          clear_request(request);
          request.valid := true;
          request.seq := generator[n].seq;
          request.tag := generator[n].tag;
          request.source_written := generator[n].byte_count >= generator[n].delay;
          request.write_address := generator[n].write_address;
          request.read_address := (generator[n].write_address + BUFFER_LENGTH - generator[n].delay)
                                  % BUFFER_LENGTH;
          request.bypass := generator[n].delay = 0;
          request.write_pending := generator[n].delay != 0;
          request.read_pending := true;
          window[fill].slot[n] := request;
          in_flight[n] := in_flight[n] + 1;

          -- Next byte
          generator[n].write_address := (generator[n].write_address + 1) % BUFFER_LENGTH;
          generator[n].seq := (generator[n].seq + 1) % STAGING_DEPTH;
          generator[n].tag := (generator[n].tag + 1) % TAG_COUNT;
          if generator[n].byte_count < MAX_DELAY then
            generator[n].byte_count := generator[n].byte_count + 1;
          endif;
          if generator[n].branch + INVERSE_DEPTH >= BLOCK_LENGTH then
            generator[n].branch := generator[n].branch + INVERSE_DEPTH - BLOCK_LENGTH;
            generator[n].delay := generator[n].delay + DSTEP - DWRAP;
          else
            generator[n].branch := generator[n].branch + INVERSE_DEPTH;
            generator[n].delay := generator[n].delay + DSTEP;
          endif;
        endif;
      endfor;
    endif;
  end;
end;

-- ============================================================================
-- Tables
-- ============================================================================

invariant "address generator follows the VDSL2 rule"
  forall n : line_t do
    generator[n].write_address = generator[n].tag % BUFFER_LENGTH
    & generator[n].branch = branch_of(generator[n].tag)
    & generator[n].delay = DEPTH_STEP * generator[n].branch
    & generator[n].seq = generator[n].tag % STAGING_DEPTH
  endforall;

invariant "credits count the bytes in flight"
  forall n : line_t do
    in_flight[n] = (generator[n].tag + TAG_COUNT - pop_tag[n]) % TAG_COUNT
  endforall;

invariant "rows fill from the oldest"
  forall k : row_t do
    k = 0 | window[k - 1].valid | !window[k].valid
  endforall;

-- ============================================================================
-- Progress
-- ============================================================================

-- Every byte taken in is eventually popped, so no request waits forever.
liveness "window and staging drain"
  !window[0].valid & forall n : line_t do in_flight[n] = 0 endforall;
