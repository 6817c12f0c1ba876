-- One emulated host against a router and a DHCP server.
--
-- The host changes state only through the update table. Messages between the
-- host, the router and the server go through one channel that may lose,
-- duplicate and reorder them. The router's ARP requests, NS and echo requests
-- and the scheduler's LEASE_TICK do not depend on anything the host sent, so
-- they reach the host directly. Gratuitous ARP and unsolicited NA from the
-- router carry the router's own address as target, so they miss every host
-- and are left out.
--
-- A DHCP message carries its transaction ID as an age: 0 is the host's
-- current xid, and every xid + 1 of the host makes every message one older.
-- This assumes that no message stays in flight over 2^32 exchanges. A second,
-- ghost age counts the exchanges that the host has started since the message
-- was sent, so that acceptance is checked against the exchange itself and not
-- against the xid.
--
-- Software writes the neighbor field when the generator resolves, ages or
-- flushes the host's gateway entry, and may restart a stalled DHCP client.
-- Each write is one atomic step, which holds only while no request of that
-- host is in flight. SOFTWARE_SPLIT_WRITE = 1 reads the record in one step
-- and writes it back in a later one.

const
  CHANNEL_SIZE: 4;
  AGE_LIMIT: 2;

  -- 1 makes every unexpected row an error
  UNEXPECTED_IS_ERROR: 0;
  SOFTWARE_SPLIT_WRITE: 0;

type
  age_t: 0..AGE_LIMIT;
  slot_t: scalarset(CHANNEL_SIZE);

  nbr_t: enum { NBR_NONE, INCOMPLETE, REACHABLE, STALE };
  dhcp_t: enum { INIT, SELECTING, REQUESTING, BOUND };
  opcode_t: enum { ARP_REQUEST, ARP_REPLY, NS, NA, DHCP_OFFER, DHCP_ACK,
                   DHCP_NAK, ECHO_REQUEST, LEASE_TICK };

  -- WHO_HAS and SOLICIT are the ARP request and NS that the generator sends
  -- for the host, DISCOVER and REQUEST are the host's own replies.
  kind_t: enum { WHO_HAS, SOLICIT, DISCOVER, REQUEST,
                 ARP_ANSWER, NA_ANSWER, OFFER, ACK, NAK };

  message_t: record
    valid: boolean;
    kind: kind_t;
    xid: age_t;
    exchange: age_t;
  end;

  record_t: record
    nbr: nbr_t;
    dhcp: dhcp_t;
    expired: boolean;
  end;

  write_t: record
    valid: boolean;
    nbr: nbr_t;
    dhcp: dhcp_t;
    overtaken: boolean;
  end;

var
  host: record_t;
  channel: array[slot_t] of message_t;
  pending: write_t;

function DhcpKind(kind: kind_t): boolean;
begin
  return kind = DISCOVER | kind = REQUEST | kind = OFFER | kind = ACK | kind = NAK;
end;

-- A message that finds the channel full is lost
procedure Send(kind: kind_t);
var
  sent: boolean;
begin
  sent := false;
  for s: slot_t do
    if !sent & !channel[s].valid then
      sent := true;
      channel[s].valid := true;
      channel[s].kind := kind;
      if DhcpKind(kind) then
        channel[s].xid := 0;
        channel[s].exchange := 0;
      end;
    end;
  end;
end;

procedure Drop(s: slot_t);
begin
  undefine channel[s];
  channel[s].valid := false;
end;

procedure NextXid();
begin
  for s: slot_t do
    if channel[s].valid & DhcpKind(channel[s].kind) & channel[s].xid < AGE_LIMIT then
      channel[s].xid := channel[s].xid + 1;
    end;
  end;
end;

-- ghost: a new exchange starts whenever the client enters selecting
procedure SetDhcp(state: dhcp_t);
begin
  if state = SELECTING & host.dhcp != SELECTING then
    for s: slot_t do
      if channel[s].valid & DhcpKind(channel[s].kind) & channel[s].exchange < AGE_LIMIT then
        channel[s].exchange := channel[s].exchange + 1;
      end;
    end;
  end;

  host.dhcp := state;
  if state = BOUND then
    host.expired := false;
  else
    undefine host.expired;
  end;
end;

-- Unexpected rows that real peers reach are copies and late answers. A second
-- ARP reply or NA comes after the first made the entry reachable, or after
-- software aged or flushed the entry. An offer answers a DISCOVER that was
-- sent again or duplicated after the host took the first one. An ACK or NAK
-- answers a REQUEST that was sent again, or an exchange that the host has
-- left. The host drops them and keeps its state. An ACK or NAK that matches
-- the xid while selecting would belong to another exchange.
procedure Unexpected(op: opcode_t; xid: age_t);
begin
  assert UNEXPECTED_IS_ERROR = 0 "message in a state that does not expect it";
  switch op
  case ARP_REPLY, NA:
    cover "neighbor reply without an entry" host.nbr = NBR_NONE;
    cover "neighbor reply for a reachable entry" host.nbr = REACHABLE;
    cover "neighbor reply for a stale entry" host.nbr = STALE;
  case DHCP_OFFER:
    cover "offer of the current exchange after selecting" xid = 0;
    cover "offer of an earlier exchange" xid != 0;
  case DHCP_ACK, DHCP_NAK:
    assert !(host.dhcp = SELECTING & xid = 0) "answer to REQUEST matches while selecting";
    cover "answer of the current exchange when not requesting" xid = 0;
    cover "answer of an earlier exchange" xid != 0;
  else
    error "opcode outside the table";
  end;
end;

-- update table
procedure Update(op: opcode_t; xid: age_t; exchange: age_t);
var
  before: record_t;
  xid_changed: boolean;
begin
  before := host;
  xid_changed := false;

  switch op
  case ARP_REQUEST, NS:
    host.nbr := REACHABLE;

  case ARP_REPLY, NA:
    if host.nbr = INCOMPLETE then
      host.nbr := REACHABLE;
    else
      Unexpected(op, xid);
    end;

  case DHCP_OFFER:
    if host.dhcp = SELECTING & xid = 0 then
      assert exchange = 0 "OFFER of an earlier exchange accepted";
      SetDhcp(REQUESTING);
      Send(REQUEST);
    else
      Unexpected(op, xid);
    end;

  case DHCP_ACK:
    if host.dhcp = REQUESTING & xid = 0 then
      assert exchange = 0 "ACK of an earlier exchange accepted";
      SetDhcp(BOUND);
      cover "bound" true;
    else
      Unexpected(op, xid);
    end;

  case DHCP_NAK:
    if host.dhcp = REQUESTING & xid = 0 then
      assert exchange = 0 "NAK of an earlier exchange accepted";
      NextXid();
      xid_changed := true;
      SetDhcp(SELECTING);
      Send(DISCOVER);
    else
      Unexpected(op, xid);
    end;

  case ECHO_REQUEST:

  case LEASE_TICK:
    switch host.dhcp
    case INIT:
      NextXid();
      xid_changed := true;
      SetDhcp(SELECTING);
      Send(DISCOVER);
    case BOUND:
      if host.expired then
        NextXid();
        xid_changed := true;
        SetDhcp(SELECTING);
        Send(DISCOVER);
      end;
    case SELECTING:
      Send(DISCOVER);
    case REQUESTING:
      Send(REQUEST);
    end;
  end;

  if pending.valid & (host != before | xid_changed) then
    pending.overtaken := true;
  end;
end;

-- router and scheduler

ruleset op: opcode_t do
  rule "router request, echo request or LEASE_TICK"
    op = ARP_REQUEST | op = NS | op = ECHO_REQUEST | op = LEASE_TICK
  ==>
  begin
    Update(op, 0, 0);
  end;
end;

-- channel

ruleset s: slot_t do
  rule "host receives"
    channel[s].valid &
    (channel[s].kind = ARP_ANSWER | channel[s].kind = NA_ANSWER |
     channel[s].kind = OFFER | channel[s].kind = ACK | channel[s].kind = NAK)
  ==>
  var
    op: opcode_t;
    xid: age_t;
    exchange: age_t;
  begin
    switch channel[s].kind
    case ARP_ANSWER: op := ARP_REPLY;
    case NA_ANSWER: op := NA;
    case OFFER: op := DHCP_OFFER;
    case ACK: op := DHCP_ACK;
    else op := DHCP_NAK;
    end;
    xid := 0;
    exchange := 0;
    if DhcpKind(channel[s].kind) then
      xid := channel[s].xid;
      exchange := channel[s].exchange;
    end;
    Drop(s);
    Update(op, xid, exchange);
  end;

  rule "router answers"
    channel[s].valid & (channel[s].kind = WHO_HAS | channel[s].kind = SOLICIT)
  ==>
  begin
    channel[s].kind := (channel[s].kind = WHO_HAS ? ARP_ANSWER : NA_ANSWER);
  end;

  rule "server offers"
    channel[s].valid & channel[s].kind = DISCOVER
  ==>
  begin
    channel[s].kind := OFFER;
  end;

  rule "server acknowledges"
    channel[s].valid & channel[s].kind = REQUEST
  ==>
  begin
    channel[s].kind := ACK;
  end;

  rule "server refuses"
    channel[s].valid & channel[s].kind = REQUEST
  ==>
  begin
    channel[s].kind := NAK;
  end;

  rule "channel loses"
    channel[s].valid
  ==>
  begin
    Drop(s);
  end;
end;

ruleset s: slot_t; t: slot_t do
  rule "channel duplicates"
    channel[s].valid & !channel[t].valid
  ==>
  begin
    channel[t] := channel[s];
  end;
end;

-- time and software

rule "lease runs out"
  host.dhcp = BOUND & !host.expired
==>
begin
  host.expired := true;
end;

procedure SoftwareWrite(nbr: nbr_t; dhcp: dhcp_t);
begin
  if SOFTWARE_SPLIT_WRITE = 1 then
    pending.valid := true;
    pending.nbr := nbr;
    pending.dhcp := dhcp;
    pending.overtaken := false;
  else
    host.nbr := nbr;
    if dhcp != host.dhcp then
      SetDhcp(dhcp);
    end;
  end;
end;

ruleset family: 0..1 do
  rule "software resolves the gateway"
    !pending.valid
  ==>
  begin
    SoftwareWrite(INCOMPLETE, host.dhcp);
    Send(family = 0 ? WHO_HAS : SOLICIT);
  end;
end;

rule "software ages the gateway entry"
  !pending.valid & host.nbr = REACHABLE
==>
begin
  SoftwareWrite(STALE, host.dhcp);
end;

rule "software flushes the gateway entry"
  !pending.valid & host.nbr != NBR_NONE
==>
begin
  SoftwareWrite(NBR_NONE, host.dhcp);
end;

rule "software restarts DHCP"
  !pending.valid & host.dhcp != INIT
==>
begin
  SoftwareWrite(host.nbr, INIT);
end;

rule "software write lands"
  pending.valid
==>
begin
  assert !pending.overtaken "software write undoes an update made since its read";
  host.nbr := pending.nbr;
  if pending.dhcp != host.dhcp then
    SetDhcp(pending.dhcp);
  end;
  undefine pending;
  pending.valid := false;
end;

startstate
begin
  host.nbr := NBR_NONE;
  host.dhcp := INIT;
  undefine host.expired;
  for s: slot_t do
    Drop(s);
  end;
  undefine pending;
  pending.valid := false;
end;

liveness "bound can be reached" host.dhcp = BOUND;
