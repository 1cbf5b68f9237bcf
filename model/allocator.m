const
  BUFFER_DEPTH : 4;
  ARM_COUNTS_DEPARTURE : true;    -- the arming cycle also counts that cycle's departure
  CHECK_STARVATION : true;
  WAIT_LIMIT : 4;                 -- cycles a request may lose before it is starvation
  PAIR_POINTER : false;           -- output round robin over input and VC pairs
  CLASS_POINTERS : false;         -- one output pointer for each set of VCs that hold a credit
  UPSTREAM_RESETS : true;
  FREE_UPSTREAM : false;          -- upstream sends whenever the VC has room, with no credit loop
  WATCH_FIRST : false;            -- count the wait of input 0 VC 0 alone, see the start states

type
  Vc : 0..1;
  Input : 0..1;
  Count : 0..BUFFER_DEPTH;
  Arrival : 0..2;                 -- none, VC 0, VC 1
  Wait : 0..WAIT_LIMIT;
  CreditClass : 0..2;             -- VC 0 only, VC 1 only, both

  InputPort : record
    occupancy : array [Vc] of Count;
    request : array [Vc] of boolean;     -- registered from next-state values
    vc_pointer : Vc;
    armed : boolean;
    owed : array [Vc] of Count;
    upstream_alive : boolean;
    upstream_count : array [Vc] of Count;
    wait : array [Vc] of Wait;
  end;

  -- The flit in the output register reaches the downstream buffer next cycle. Credits
  -- held downstream (buffered flits and owed credits) return one per VC per cycle.
  OutputPort : record
    credit : array [Vc] of Count;
    valid : boolean;
    vc : Vc;
    downstream : array [Vc] of Count;
    input_pointer : Input;
    pair_pointer : 0..3;          -- input * 2 + VC
    class_pointer : array [CreditClass] of Input;
  end;

var
  inputs : array [Input] of InputPort;
  output : OutputPort;

-- FREE_UPSTREAM lets an upstream send whenever its VC had room at the start of the cycle.
-- That covers every arrival pattern of the credited upstream, so a run without starvation
-- holds for it too. The two inputs are then alike, and so are the two VCs, apart from the
-- pointers after reset. WATCH_FIRST starts from every setting of those pointers, so that the
-- starvation of any input VC shows up as one of input 0 VC 0 from some start state. It needs
-- FREE_UPSTREAM and leaves PAIR_POINTER off.
ruleset first_input : Input; first_vc : Vc do
startstate "after reset"
var
  input_start : Input;
  vc_start : Vc;
begin
  if WATCH_FIRST then
    input_start := first_input;
    vc_start := first_vc;
  else
    input_start := 0;
    vc_start := 0;
  end;
  for i : Input do
    inputs[i].vc_pointer := vc_start;
    inputs[i].armed := false;
    inputs[i].upstream_alive := false;
    for v : Vc do
      inputs[i].occupancy[v] := 0;
      inputs[i].request[v] := false;
      inputs[i].owed[v] := 0;
      inputs[i].upstream_count[v] := 0;
      inputs[i].wait[v] := 0;
    end;
  end;
  for v : Vc do
    output.credit[v] := BUFFER_DEPTH;
    output.downstream[v] := 0;
  end;
  output.valid := false;
  undefine output.vc;
  output.input_pointer := 0;
  output.pair_pointer := 0;
  for c : CreditClass do
    output.class_pointer[c] := 0;
  end;
  if CLASS_POINTERS then
    for c : CreditClass do
      output.class_pointer[c] := input_start;
    end;
  else
    output.input_pointer := input_start;
  end;
end;
end;

-- ONE CLOCK CYCLE

ruleset arrival_0 : Arrival; arrival_1 : Arrival; returned : 0..3 do
  rule "cycle"
    (arrival_0 = 0 | (FREE_UPSTREAM & inputs[0].occupancy[(arrival_0 + 1) % 2] < BUFFER_DEPTH)
      | (!FREE_UPSTREAM & inputs[0].upstream_count[(arrival_0 + 1) % 2] > 0))
    & (arrival_1 = 0 | (FREE_UPSTREAM & inputs[1].occupancy[(arrival_1 + 1) % 2] < BUFFER_DEPTH)
      | (!FREE_UPSTREAM & inputs[1].upstream_count[(arrival_1 + 1) % 2] > 0))
    & forall v : Vc do ((returned >> v) & 1) = 0 | output.downstream[v] > 0 end
  ==>
  var
    picked : array [Input] of boolean;
    picked_vc : array [Input] of Vc;
    granted : boolean;
    grant_input : Input;
    grant_vc : Vc;
    grants : 0..2;
    next_credit : array [Vc] of Count;
    departure : boolean;
    arm : boolean;
    total : 0..BUFFER_DEPTH + 1;
    arrival : Arrival;
    paid : boolean;
    pointer_class : CreditClass;
    start : Input;
  begin
    -- pointer in use, by the VCs that hold a credit at the start of the cycle
    if output.credit[1] = 0 then
      pointer_class := 0;
    elsif output.credit[0] = 0 then
      pointer_class := 1;
    else
      pointer_class := 2;
    end;

    -- VC pick per input
    for i : Input do
      picked[i] := false;
      undefine picked_vc[i];
      for offset : Vc do
        if !picked[i] & inputs[i].request[(inputs[i].vc_pointer + offset) % 2] then
          picked[i] := true;
          picked_vc[i] := (inputs[i].vc_pointer + offset) % 2;
        end;
      end;
    end;

    -- input pick at the output
    granted := false;
    undefine grant_input;
    undefine grant_vc;
    grants := 0;
    if PAIR_POINTER then
      for offset : 0..3 do
        if !granted & picked[((output.pair_pointer + offset) % 4) / 2] then
          if picked_vc[((output.pair_pointer + offset) % 4) / 2] = (output.pair_pointer + offset) % 2 then
            granted := true;
            grant_input := ((output.pair_pointer + offset) % 4) / 2;
            grant_vc := picked_vc[grant_input];
            grants := grants + 1;
          end;
        end;
      end;
    else
      if CLASS_POINTERS then
        start := output.class_pointer[pointer_class];
      else
        start := output.input_pointer;
      end;
      for offset : Input do
        if !granted & picked[(start + offset) % 2] then
          granted := true;
          grant_input := (start + offset) % 2;
          grant_vc := picked_vc[grant_input];
          grants := grants + 1;
        end;
      end;
    end;
    assert grants <= 1 "output granted twice";

    if granted then
      assert output.credit[grant_vc] > 0 "grant without a credit";
      assert inputs[grant_input].occupancy[grant_vc] > 0 "grant of an empty VC";
    end;

    -- output credit counters, credits from downstream land this cycle
    for v : Vc do
      next_credit[v] := output.credit[v];
      if granted then
        if grant_vc = v then next_credit[v] := next_credit[v] - 1; end;
      end;
      if ((returned >> v) & 1) = 1 then
        assert next_credit[v] < BUFFER_DEPTH "output credit count above depth";
        next_credit[v] := next_credit[v] + 1;
        output.downstream[v] := output.downstream[v] - 1;
      end;
    end;

    -- output register and link
    if output.valid then
      output.downstream[output.vc] := output.downstream[output.vc] + 1;
    end;
    output.valid := granted;
    if granted then
      output.vc := grant_vc;
    else
      undefine output.vc;
    end;
    output.credit := next_credit;

    -- input buffers, owed credits and upstream senders
    for i : Input do
      if i = 0 then arrival := arrival_0; else arrival := arrival_1; end;
      arm := !inputs[i].armed & inputs[i].upstream_alive;
      for v : Vc do
        departure := false;
        if granted then
          departure := grant_input = i & grant_vc = v;
        end;

        -- owed count, paid in the cycle that frees the slot
        if arm then
          total := BUFFER_DEPTH - inputs[i].occupancy[v];
          if ARM_COUNTS_DEPARTURE & departure then total := total + 1; end;
        elsif inputs[i].armed then
          total := inputs[i].owed[v];
          if departure then total := total + 1; end;
        else
          total := 0;
        end;
        assert total <= BUFFER_DEPTH "owed count above depth";
        paid := total > 0;
        if paid then total := total - 1; end;
        inputs[i].owed[v] := total;

        if departure then
          inputs[i].occupancy[v] := inputs[i].occupancy[v] - 1;
        end;
        if arrival = v + 1 then
          assert inputs[i].occupancy[v] < BUFFER_DEPTH "input buffer overflow";
          inputs[i].occupancy[v] := inputs[i].occupancy[v] + 1;
          if !FREE_UPSTREAM then
            inputs[i].upstream_count[v] := inputs[i].upstream_count[v] - 1;
          end;
        end;
        if inputs[i].upstream_alive & paid then
          assert inputs[i].upstream_count[v] < BUFFER_DEPTH "upstream count above depth";
          inputs[i].upstream_count[v] := inputs[i].upstream_count[v] + 1;
        end;

        -- round-robin wait
        if !CHECK_STARVATION | (WATCH_FIRST & (i != 0 | v != 0)) then
          inputs[i].wait[v] := 0;
        elsif departure | inputs[i].occupancy[v] = 0 then
          inputs[i].wait[v] := 0;
        elsif inputs[i].request[v] then
          assert inputs[i].wait[v] < WAIT_LIMIT "request starved";
          inputs[i].wait[v] := inputs[i].wait[v] + 1;
        end;
      end;
      if arm then inputs[i].armed := true; end;
    end;

    -- pointers move past the winner
    if granted then
      inputs[grant_input].vc_pointer := 1 - grant_vc;
      if PAIR_POINTER then
        output.pair_pointer := (grant_input * 2 + grant_vc + 1) % 4;
      elsif CLASS_POINTERS then
        output.class_pointer[pointer_class] := 1 - grant_input;
      else
        output.input_pointer := 1 - grant_input;
      end;
    end;

    -- requests for the next cycle from next-state values
    for i : Input do
      for v : Vc do
        inputs[i].request[v] := inputs[i].occupancy[v] > 0 & output.credit[v] > 0;
      end;
    end;
  end;
end;

-- UPSTREAM RESETS

-- Both take effect at a clock edge. Only input 0 resets after power-up. The quiet window
-- has passed when the upstream returns, so no credit of the old session is on the wire.
ruleset i : Input do
  rule "upstream resets"
    UPSTREAM_RESETS & i = 0 & inputs[i].upstream_alive
  ==>
  begin
    inputs[i].upstream_alive := false;
    inputs[i].armed := false;
    for v : Vc do
      inputs[i].owed[v] := 0;
      inputs[i].upstream_count[v] := 0;
    end;
  end;

  rule "upstream returns"
    !FREE_UPSTREAM & !inputs[i].upstream_alive
  ==>
  begin
    inputs[i].upstream_alive := true;
  end;
end;

-- PROPERTIES

invariant "output credits conserved"
  forall v : Vc do
    output.credit[v] + output.downstream[v]
      + (output.valid & !isundefined(output.vc) ? (output.vc = v ? 1 : 0) : 0) = BUFFER_DEPTH
  end;

invariant "input credits conserved"
  forall i : Input do
    !inputs[i].armed | !inputs[i].upstream_alive |
    forall v : Vc do
      inputs[i].upstream_count[v] + inputs[i].occupancy[v] + inputs[i].owed[v] = BUFFER_DEPTH
    end
  end;
