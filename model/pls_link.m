-- sizes, with the credit counts of pls_pkg
const
  PARTS: 2;
  RQ_CREDITS: 4;
  RS_CREDITS: 4;
  CORE_DEPTH: 4;
  TAG_DEPTH: 11;
  PORT_DEPTH: 2;
  MASKS: 1 << PARTS;

-- 0 is the design, and every other value plants one fault for the checks to find
  MUTANT: 0;

type
  part_t: 0..PARTS - 1;
  mask_t: 0..MASKS - 1;
  rq_count_t: 0..RQ_CREDITS + 1;
  rs_count_t: 0..RS_CREDITS;
  core_t: 0..CORE_DEPTH;
  tag_t: 0..TAG_DEPTH;
  port_t: 0..PORT_DEPTH;

-- messages carry no payload. every path is first in, first out, so a lost, repeated or
-- misrouted message shows as a count that differs from the tag queue's
var
  rq_link: boolean;
  rq_seen: array [part_t] of boolean;
  rq_count: array [part_t] of rq_count_t;
  buffer: array [part_t] of rs_count_t;
  rs_credit: boolean;
  tags: tag_t;
  port: port_t;

  in_reg: array [part_t] of boolean;
  inq: array [part_t] of 0..RQ_CREDITS;
  rq_credit: array [part_t] of boolean;
  core: array [part_t] of core_t;
  rs_link: array [part_t] of boolean;
  rs_seen: array [part_t] of boolean;
  rs_count: array [part_t] of rs_count_t;

  sent: boolean;
  resets_left: 0..1;

-- mutant 1 starts the sender with one credit more than the input queue has entries
function first_credits(): rq_count_t;
begin
  if MUTANT = 1 then
    return RQ_CREDITS + 1;
  else
    return RQ_CREDITS;
  endif;
end;

function bit(m: mask_t; p: part_t): boolean;
begin
  return (m >> p) % 2 = 1;
end;

-- core reset of both ends, from which mutants 3 and 4 leave out a credit pulse register
procedure reset();
begin
  rq_link := false;
  tags := 0;
  port := 0;
  if MUTANT != 4 then
    rs_credit := false;
  endif;
  for p: part_t do
    rq_seen[p] := false;
    rq_count[p] := first_credits();
    buffer[p] := 0;
    in_reg[p] := false;
    inq[p] := 0;
    if MUTANT != 3 then
      rq_credit[p] := false;
    endif;
    core[p] := 0;
    rs_link[p] := false;
    rs_seen[p] := false;
    rs_count[p] := RS_CREDITS;
  endfor;
  sent := false;
end;

startstate "reset"
begin
  rs_credit := false;
  for p: part_t do
    rq_credit[p] := false;
  endfor;
  reset();
  resets_left := 1;
end;

-- one reset in mid-traffic, so that progress cannot be reached through a reset
rule "core reset"
  resets_left = 1
==>
begin
  reset();
  resets_left := 0;
end;

-- one rising edge, with the inputs of that cycle as parameters. a partition sends a
-- response whenever it has one and a credit.
ruleset offer: boolean; ready: boolean; take: mask_t do
  rule "clock"
    true
  ==>
  var
    credit_ok: boolean;
    top_send: boolean;
    merge_pop: boolean;
    bypassed: boolean;
    port_pop: boolean;
    taking: array [part_t] of boolean;
    pushing: array [part_t] of boolean;
    sending: array [part_t] of boolean;
    bypass: array [part_t] of boolean;
  begin
    -- steering
    credit_ok := forall p: part_t do rq_count[p] != 0 | rq_seen[p] endforall;
    top_send := offer & credit_ok & tags < TAG_DEPTH;

    -- merge and shader response port
    merge_pop := tags > 0 & port < PORT_DEPTH
      & forall p: part_t do buffer[p] > 0 | rs_link[p] endforall;
    if MUTANT = 5 then
      merge_pop := tags > 0 & port < PORT_DEPTH
        & exists p: part_t do buffer[p] > 0 | rs_link[p] endexists;
    endif;
    port_pop := ready & port > 0;
    bypassed := exists p: part_t do buffer[p] = 0 endexists;

    -- partitions
    for p: part_t do
      taking[p] := bit(take, p) & (inq[p] > 0 | in_reg[p]) & core[p] < CORE_DEPTH;
      pushing[p] := in_reg[p] & !(inq[p] = 0 & taking[p]);
      sending[p] := core[p] > 0;
      if MUTANT != 2 then
        sending[p] := sending[p] & (rs_count[p] != 0 | rs_seen[p]);
      endif;
    endfor;

    -- messages that no state expects
    for p: part_t do
      assert !(pushing[p] & inq[p] = RQ_CREDITS) "request arrived at a full input queue";
      assert !(rs_link[p] & buffer[p] = RS_CREDITS) "response arrived at a full top buffer";
      if rq_seen[p] & !top_send then
        assert rq_count[p] < first_credits() "request credit beyond the initial count";
      endif;
      if rs_seen[p] & !sending[p] then
        assert rs_count[p] < RS_CREDITS "response credit beyond the initial count";
      endif;
    endfor;

    -- top registers
    for p: part_t do
      if rq_seen[p] & !top_send then
        rq_count[p] := rq_count[p] + 1;
      elsif !rq_seen[p] & top_send then
        rq_count[p] := rq_count[p] - 1;
      endif;
      rq_seen[p] := rq_credit[p];
      if rs_link[p] then
        buffer[p] := buffer[p] + 1;
      endif;
      if merge_pop & buffer[p] > 0 then
        buffer[p] := buffer[p] - 1;
      endif;
    endfor;
    if top_send then
      tags := tags + 1;
    endif;
    if merge_pop then
      tags := tags - 1;
      port := port + 1;
    endif;
    if port_pop then
      port := port - 1;
    endif;

    -- partition registers, which see the top's registers of the cycle before
    for p: part_t do
      bypass[p] := taking[p] & inq[p] = 0;
      if pushing[p] then
        inq[p] := inq[p] + 1;
      endif;
      if taking[p] & inq[p] > 0 then
        inq[p] := inq[p] - 1;
      endif;
      in_reg[p] := rq_link;
      rq_credit[p] := taking[p] & !((MUTANT = 6 | MUTANT = 7) & bypass[p]);
      if taking[p] then
        core[p] := core[p] + 1;
      endif;
      if sending[p] then
        core[p] := core[p] - 1;
      endif;
      rs_link[p] := sending[p];
      if rs_seen[p] & !sending[p] then
        rs_count[p] := rs_count[p] + 1;
      elsif !rs_seen[p] & sending[p] & rs_count[p] > 0 then
        rs_count[p] := rs_count[p] - 1;
      endif;
      rs_seen[p] := rs_credit;
    endfor;
    rs_credit := merge_pop & !(MUTANT = 8 & bypassed);
    rq_link := top_send;
    sent := top_send;
  end;
endruleset;

invariant "no request or response lost or repeated"
  forall p: part_t do
    (rq_link ? 1 : 0) + (in_reg[p] ? 1 : 0) + inq[p] + core[p] + (rs_link[p] ? 1 : 0) + buffer[p] = tags
  endforall;

liveness "every request is answered"
  tags = 0;

liveness "the top can send"
  sent;
