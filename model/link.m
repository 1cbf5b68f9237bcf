const
  BUFFER_DEPTH : 4;
  EDGE_LINK : false;              -- the two ends take their fault maps from different segments
  ARM_FOLLOWS_STABLE : false;     -- owed-credit count re-armed at every rise of routes_stable
  MASKED_ALIVE_LOW : true;        -- a masked link drives its outgoing alive low

type
  Vc : 0..1;
  Count : 0..BUFFER_DEPTH;
  Marker : enum { NO_MARKER, ALIVE_UP, ALIVE_DOWN };

  -- Items of one direction between two alive changes. Flits (or credits) of one VC
  -- keep their order, and VCs never pass an alive change.
  Group : record
    items : array [Vc] of Count;
    marker : Marker;
  end;
  GroupIndex : 0..2;

  Channel : record
    groups : 0..3;
    group : array [GroupIndex] of Group;
  end;

  Sender : record
    in_reset : boolean;
    alive : boolean;
    receiver_alive : boolean;     -- reverse wire as seen here
    mask : boolean;               -- far router marked dead
    count : array [Vc] of Count;
  end;

  Receiver : record
    in_reset : boolean;
    alive : boolean;
    sender_alive : boolean;       -- forward wire as seen here
    mask : boolean;
    routes_stable : boolean;
    armed : boolean;
    occupancy : array [Vc] of Count;
    owed : array [Vc] of Count;
  end;

var
  sender : Sender;
  receiver : Receiver;
  forward : Channel;
  reverse : Channel;
  calm : boolean;                 -- no more resets, mask changes or table changes

-- CHANNELS

function channel_empty(c : Channel) : boolean;
begin
  return c.groups = 0;
end;

function items_in(c : Channel; v : Vc) : 0..3 * BUFFER_DEPTH;
var n : 0..3 * BUFFER_DEPTH;
begin
  n := 0;
  for g : GroupIndex do
    if g < c.groups then n := n + c.group[g].items[v]; end;
  end;
  return n;
end;

function holds_items(c : Channel) : boolean;
begin
  return items_in(c, 0) + items_in(c, 1) > 0;
end;

function holds_marker(c : Channel) : boolean;
begin
  return exists g : GroupIndex do g < c.groups & c.group[g].marker != NO_MARKER end;
end;

procedure open_group(var c : Channel);
begin
  if c.groups = 0 | c.group[c.groups - 1].marker != NO_MARKER then
    assert c.groups < 3 "channel overflow";
    c.group[c.groups].items[0] := 0;
    c.group[c.groups].items[1] := 0;
    c.group[c.groups].marker := NO_MARKER;
    c.groups := c.groups + 1;
  end;
end;

procedure push_item(var c : Channel; v : Vc);
begin
  open_group(c);
  assert c.group[c.groups - 1].items[v] < BUFFER_DEPTH "more items in flight than the depth";
  c.group[c.groups - 1].items[v] := c.group[c.groups - 1].items[v] + 1;
end;

procedure send_alive(var c : Channel; up : boolean);
begin
  open_group(c);
  if up then
    c.group[c.groups - 1].marker := ALIVE_UP;
  else
    c.group[c.groups - 1].marker := ALIVE_DOWN;
  end;
end;

procedure drop_head(var c : Channel);
begin
  for g : GroupIndex do
    if g + 1 < c.groups then c.group[g] := c.group[g + 1]; end;
  end;
  c.groups := c.groups - 1;
  undefine c.group[c.groups];
end;

procedure take_item(var c : Channel; v : Vc);
begin
  c.group[0].items[v] := c.group[0].items[v] - 1;
  if c.groups = 1 & c.group[0].items[0] = 0 & c.group[0].items[1] = 0
     & c.group[0].marker = NO_MARKER then
    drop_head(c);
  end;
end;

procedure empty_channel(var c : Channel);
begin
  c.groups := 0;
  undefine c.group;
end;

-- LINK STATE

function sender_counts() : boolean;
begin
  return sender.alive & sender.receiver_alive & !sender.mask;
end;

-- Alive as driven onto the wire, which can differ from the tile alive on a masked link.
function sender_wire_alive() : boolean;
begin
  return sender.alive & !(MASKED_ALIVE_LOW & sender.mask);
end;

function receiver_wire_alive() : boolean;
begin
  return receiver.alive & !(MASKED_ALIVE_LOW & receiver.mask);
end;

function link_live() : boolean;
begin
  return sender_counts() & receiver.alive & receiver.sender_alive & !receiver.mask
       & receiver.armed & !holds_marker(forward) & !holds_marker(reverse);
end;

procedure disarm();
begin
  receiver.armed := false;
  for v : Vc do receiver.owed[v] := 0; end;
end;

-- SIDE EFFECTS OF THE WIRES

procedure sender_sees(up : boolean);
begin
  sender.receiver_alive := up;
  if !sender_counts() then
    for v : Vc do sender.count[v] := 0; end;
  end;
end;

procedure receiver_sees(up : boolean);
begin
  receiver.sender_alive := up;
  if !up then disarm(); end;
end;

procedure sender_reset();
begin
  if sender_wire_alive() then send_alive(forward, false); end;
  sender.in_reset := true;
  sender.alive := false;
  for v : Vc do sender.count[v] := 0; end;
end;

procedure receiver_reset();
begin
  if receiver_wire_alive() then send_alive(reverse, false); end;
  receiver.in_reset := true;
  receiver.alive := false;
  receiver.routes_stable := false;
  disarm();
  for v : Vc do receiver.occupancy[v] := 0; end;
end;

-- START

startstate "power-up"
begin
  sender.in_reset := true;
  sender.alive := false;
  sender.receiver_alive := false;
  sender.mask := false;
  receiver.in_reset := true;
  receiver.alive := false;
  receiver.sender_alive := false;
  receiver.mask := false;
  receiver.routes_stable := false;
  receiver.armed := false;
  for v : Vc do
    sender.count[v] := 0;
    receiver.occupancy[v] := 0;
    receiver.owed[v] := 0;
  end;
  empty_channel(forward);
  empty_channel(reverse);
  calm := false;
end;

-- SENDER

rule "sender reset"
  !calm
==>
begin
  sender_reset();
end;

rule "sender reset ends"
  sender.in_reset & !(!EDGE_LINK & receiver.mask)
==>
begin
  sender.in_reset := false;
end;

-- The quiet window is longer than the loop, so every flit and credit in flight when
-- the window started has landed before alive rises.
rule "sender alive rises"
  !sender.in_reset & !sender.alive & channel_empty(forward) & !holds_items(reverse)
==>
begin
  sender.alive := true;
  if sender_wire_alive() then send_alive(forward, true); end;
end;

ruleset v : Vc do
  rule "sender sends a flit"
    sender_counts() & sender.count[v] > 0
  ==>
  begin
    push_item(forward, v);
    sender.count[v] := sender.count[v] - 1;
  end;
end;

-- RECEIVER

rule "receiver reset"
  !calm
==>
begin
  receiver_reset();
end;

rule "receiver reset ends"
  receiver.in_reset & !(!EDGE_LINK & sender.mask)
==>
begin
  receiver.in_reset := false;
end;

rule "receiver alive rises"
  !receiver.in_reset & !receiver.alive & channel_empty(reverse) & !holds_items(forward)
==>
begin
  receiver.alive := true;
  if receiver_wire_alive() then send_alive(reverse, true); end;
end;

rule "routes become stable"
  receiver.alive & !receiver.routes_stable
==>
begin
  receiver.routes_stable := true;
end;

rule "routes change"
  !calm & receiver.routes_stable
==>
begin
  receiver.routes_stable := false;
  if ARM_FOLLOWS_STABLE then disarm(); end;
end;

rule "owed count armed"
  !receiver.armed & receiver.alive & receiver.routes_stable
  & receiver.sender_alive & !receiver.mask
==>
begin
  receiver.armed := true;
  for v : Vc do
    receiver.owed[v] := BUFFER_DEPTH - receiver.occupancy[v];
  end;
end;

ruleset v : Vc do
  rule "flit leaves the buffer"
    receiver.occupancy[v] > 0
  ==>
  begin
    receiver.occupancy[v] := receiver.occupancy[v] - 1;
    if receiver.armed then
      assert receiver.owed[v] < BUFFER_DEPTH "owed count above depth";
      receiver.owed[v] := receiver.owed[v] + 1;
    end;
  end;

  rule "credit paid"
    receiver.armed & receiver.owed[v] > 0
  ==>
  begin
    push_item(reverse, v);
    receiver.owed[v] := receiver.owed[v] - 1;
  end;
end;

-- WIRES

ruleset v : Vc do
  rule "flit arrives"
    forward.groups > 0 & forward.group[0].items[v] > 0
  ==>
  begin
    take_item(forward, v);
    if receiver.alive & !receiver.mask then
      if !receiver.sender_alive then error "flit from a sender seen as not alive"; end;
      assert receiver.occupancy[v] < BUFFER_DEPTH "receiver buffer overflow";
      receiver.occupancy[v] := receiver.occupancy[v] + 1;
    end;
  end;

  rule "credit arrives"
    reverse.groups > 0 & reverse.group[0].items[v] > 0
  ==>
  begin
    take_item(reverse, v);
    if !sender.receiver_alive then error "credit from a receiver seen as not alive"; end;
    if sender_counts() then
      assert sender.count[v] < BUFFER_DEPTH "sender count above depth";
      sender.count[v] := sender.count[v] + 1;
    end;
  end;
end;

rule "forward alive change arrives"
  forward.groups > 0 & forward.group[0].items[0] = 0 & forward.group[0].items[1] = 0
  & forward.group[0].marker != NO_MARKER
==>
var up : boolean;
begin
  up := forward.group[0].marker = ALIVE_UP;
  drop_head(forward);
  if up = receiver.sender_alive then error "alive change that the receiver already sees"; end;
  receiver_sees(up);
end;

rule "reverse alive change arrives"
  reverse.groups > 0 & reverse.group[0].items[0] = 0 & reverse.group[0].items[1] = 0
  & reverse.group[0].marker != NO_MARKER
==>
var up : boolean;
begin
  up := reverse.group[0].marker = ALIVE_UP;
  drop_head(reverse);
  if up = sender.receiver_alive then error "alive change that the sender already sees"; end;
  sender_sees(up);
end;

-- RETIMING STAGE

-- A reset of the segment that holds an express stage resets its tile and the stage
-- together. The stage shows alive low both ways and loses what it held.
rule "segment reset on the sender side"
  !calm
==>
begin
  empty_channel(forward);
  empty_channel(reverse);
  sender.in_reset := true;
  sender.alive := false;
  for v : Vc do sender.count[v] := 0; end;
  sender.receiver_alive := false;
  receiver_sees(false);
  if receiver_wire_alive() then send_alive(reverse, true); end;
end;

rule "segment reset on the receiver side"
  !calm
==>
begin
  empty_channel(forward);
  empty_channel(reverse);
  receiver.in_reset := true;
  receiver.alive := false;
  receiver.routes_stable := false;
  disarm();
  for v : Vc do receiver.occupancy[v] := 0; end;
  receiver.sender_alive := false;
  sender_sees(false);
  if sender_wire_alive() then send_alive(forward, true); end;
end;

-- FAULT MAP

function network_drained() : boolean;
begin
  return ((sender.count[0] = BUFFER_DEPTH & sender.count[1] = BUFFER_DEPTH) | !sender_counts())
       & receiver.occupancy[0] = 0 & receiver.occupancy[1] = 0
       & receiver.owed[0] = 0 & receiver.owed[1] = 0
       & !holds_items(forward) & !holds_items(reverse);
end;

-- Inside one segment the far tile is held in reset while it is marked dead.
rule "sender marks receiver dead"
  !calm & !sender.mask & network_drained()
==>
begin
  if MASKED_ALIVE_LOW & sender.alive then send_alive(forward, false); end;
  sender.mask := true;
  for v : Vc do sender.count[v] := 0; end;
end;

rule "sender clears the mark"
  sender.mask & network_drained() & (EDGE_LINK | receiver.in_reset)
  & !(MASKED_ALIVE_LOW & (!channel_empty(forward) | holds_items(reverse)))
==>
begin
  sender.mask := false;
  if MASKED_ALIVE_LOW & sender.alive then send_alive(forward, true); end;
end;

rule "receiver marks sender dead"
  !calm & !receiver.mask & network_drained()
==>
begin
  if MASKED_ALIVE_LOW & receiver.alive then send_alive(reverse, false); end;
  receiver.mask := true;
  disarm();
end;

rule "receiver clears the mark"
  receiver.mask & network_drained() & (EDGE_LINK | sender.in_reset)
  & !(MASKED_ALIVE_LOW & (!channel_empty(reverse) | holds_items(forward)))
==>
begin
  receiver.mask := false;
  if MASKED_ALIVE_LOW & receiver.alive then send_alive(reverse, true); end;
end;

rule "no further faults"
  !calm
==>
begin
  calm := true;
end;

-- PROPERTIES

invariant "sender count within free slots"
  !link_live() |
  forall v : Vc do
    sender.count[v] + items_in(forward, v) + receiver.occupancy[v] <= BUFFER_DEPTH
  end;

invariant "credits conserved on a live link"
  !link_live() |
  forall v : Vc do
    sender.count[v] + items_in(forward, v) + receiver.occupancy[v]
      + receiver.owed[v] + items_in(reverse, v) = BUFFER_DEPTH
  end;

invariant "sender counts only toward a live receiver"
  forall v : Vc do sender.count[v] = 0 | sender_counts() end;

invariant "no flit buffered in a tile in reset or quiet"
  receiver.alive | (receiver.occupancy[0] = 0 & receiver.occupancy[1] = 0);

liveness "credits come home once faults stop"
  !calm | sender.mask | receiver.mask |
  (link_live() & channel_empty(forward) & channel_empty(reverse)
   & sender.count[0] = BUFFER_DEPTH & sender.count[1] = BUFFER_DEPTH);
