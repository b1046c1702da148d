-- Take rule of the address mapper, one rule firing per core edge
--
-- Two streams with two waiting places each and two channels whose staging
-- FIFOs hold two requests. A FIFO gives up a place or not at will, so a
-- channel can also stay full for good. The port pipeline and the ready
-- register are left out. A stream gets a new request only while a place is
-- free after the takes of the same edge, and stream 0's new request is the
-- older one. Each waiting request keeps, as the RTL does, the number of the
-- other stream's waiting requests that are older than it. Beside it the model
-- keeps the true arrival rank of every waiting request, and the checks
-- compare against that.

const
  STREAMS: 2;
  PLACES: 2;
  CHANNELS: 2;
  DEPTH: 2;

type
  Stream: 0..STREAMS-1;
  Place: 0..PLACES-1;
  Channel: 0..CHANNELS-1;
  Rank: 0..STREAMS*PLACES-1;
  Count: 0..PLACES;
  Fill: 0..DEPTH;

  Waiting: record
    channel: Channel;
    older: Count;
    rank: Rank;
  end;

var
  count: array [Stream] of Count;
  place: array [Stream] of array [Place] of Waiting;
  fill: array [Channel] of Fill;

function valid(s: Stream; p: Place): boolean;
begin
  return p < count[s];
end;

function other(s: Stream): Stream;
begin
  return 1 - s;
end;

-- A place is first of its channel in its own stream
function first_of_channel(s: Stream; p: Place): boolean;
begin
  return p = 0 | place[s][0].channel != place[s][p].channel;
end;

-- An older request of the other stream to the same channel, not counting
-- the place that the other stream takes on this edge (PLACES if none)
function held_by_other(s: Stream; p: Place; taken: 0..PLACES): boolean;
begin
  return exists m: Place do
    m < place[s][p].older & m != taken
      & place[other(s)][m].channel = place[s][p].channel
  end;
end;

function older_by_rank(s: Stream; p: Place): Count;
var n: Count;
begin
  n := 0;
  for m: Place do
    if valid(other(s), m) & place[other(s)][m].rank < place[s][p].rank then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Oldest waiting request to channel c, by true arrival, other than those
-- taken on this edge
function oldest_for(c: Channel; s: Stream; p: Place; take: array [Stream] of 0..PLACES): boolean;
begin
  return !(exists t: Stream do exists m: Place do
    valid(t, m) & take[t] != m & place[t][m].channel = c
      & place[t][m].rank < place[s][p].rank
  end end);
end;

procedure remove(s: Stream; p: Place);
begin
  if p = 0 & count[s] = 2 then
    place[s][0] := place[s][1];
  end;
  undefine place[s][count[s] - 1];
  count[s] := count[s] - 1;
end;

startstate
begin
  for s: Stream do
    count[s] := 0;
    undefine place[s];
  end;
  for c: Channel do
    fill[c] := 0;
  end;
end;

-- One core edge. arrival is 0 for none, else 1 plus the channel of a new
-- request on that stream. drain lets a channel's FIFO give up a place.
ruleset arrival_0: 0..CHANNELS; arrival_1: 0..CHANNELS;
        drain_0: boolean; drain_1: boolean do
  rule "core edge"
    (!drain_0 | fill[0] > 0) & (!drain_1 | fill[1] > 0)
  ==>
  var lead: Stream;
  var follow: Stream;
  var take: array [Stream] of 0..PLACES;
  var lead_channel: Channel;
  var room: 0..DEPTH;
  var ready: boolean;
  var arrival: array [Stream] of 0..CHANNELS;
  var rank: Rank;
  var waiting: 0..STREAMS*PLACES;
  var none: array [Stream] of 0..PLACES;
  begin
    none[0] := PLACES;
    none[1] := PLACES;
    arrival[0] := arrival_0;
    arrival[1] := arrival_1;

    -- The lead holds the oldest waiting request
    lead := (valid(0, 0) & place[0][0].older = 0) ? 0 : 1;
    follow := other(lead);

    -- Lead takes its first place that may go
    take[lead] := PLACES;
    for p: Place do
      ready := valid(lead, p) & first_of_channel(lead, p)
        & !held_by_other(lead, p, PLACES)
        & fill[place[lead][p].channel] < DEPTH;
      if ready & take[lead] = PLACES then
        take[lead] := p;
      end;
    end;
    if take[lead] != PLACES then
      lead_channel := place[lead][take[lead]].channel;
    end;

    -- Follow does the same, past the lead's take
    take[follow] := PLACES;
    for p: Place do
      if valid(follow, p) then
        room := DEPTH - fill[place[follow][p].channel];
        ready := first_of_channel(follow, p)
          & !held_by_other(follow, p, take[lead])
          & (take[lead] != PLACES & lead_channel = place[follow][p].channel
               ? room >= 2 : room >= 1);
        if ready & take[follow] = PLACES then
          take[follow] := p;
        end;
      end;
    end;

    -- Checks against true arrival. The lead decides first, so a request of
    -- the lead is judged against every waiting request, and one of the
    -- follow against all but the lead's take.
    for s: Stream do
      if take[s] != PLACES then
        assert oldest_for(place[s][take[s]].channel, s, take[s], take)
          "arrival order within each channel";
      end;
    end;
    if take[lead] != PLACES & take[follow] != PLACES then
      assert place[lead][take[lead]].channel != place[follow][take[follow]].channel
        | place[lead][take[lead]].rank < place[follow][take[follow]].rank
        "arrival order within each channel";
    end;
    for p: Place do
      if valid(lead, p) & take[lead] = PLACES then
        assert !(oldest_for(place[lead][p].channel, lead, p, none)
                 & fill[place[lead][p].channel] < DEPTH)
          "no stream stops for a channel with room";
      end;
      if valid(follow, p) & take[follow] = PLACES then
        room := DEPTH - fill[place[follow][p].channel];
        if take[lead] != PLACES then
          if place[lead][take[lead]].channel = place[follow][p].channel then
            room := room - (room > 0 ? 1 : 0);
          end;
        end;
        assert !(oldest_for(place[follow][p].channel, follow, p, take) & room > 0)
          "no stream stops for a channel with room";
      end;
    end;

    -- Staging FIFOs take and drain
    for s: Stream do
      if take[s] != PLACES then
        if fill[place[s][take[s]].channel] = DEPTH then
          error "take into a full staging FIFO";
        end;
        fill[place[s][take[s]].channel] := fill[place[s][take[s]].channel] + 1;
      end;
    end;
    if drain_0 then fill[0] := fill[0] - 1; end;
    if drain_1 then fill[1] := fill[1] - 1; end;

    -- Older counts fall as the other stream takes
    for s: Stream do
      for p: Place do
        if valid(s, p) & take[other(s)] != PLACES then
          if take[other(s)] < place[s][p].older then
            place[s][p].older := place[s][p].older - 1;
          end;
        end;
      end;
    end;
    for s: Stream do
      if take[s] != PLACES then
        remove(s, take[s]);
      end;
    end;

    -- Ranks close up, then new requests join, stream 0 first
    for r := 0 to STREAMS*PLACES-1 do
      for s: Stream do
        for p: Place do
          if valid(s, p) then
            if place[s][p].rank = r then
              rank := 0;
              for t: Stream do
                for m: Place do
                  if valid(t, m) & place[t][m].rank < r then
                    rank := rank + 1;
                  end;
                end;
              end;
              place[s][p].rank := rank;
            end;
          end;
        end;
      end;
    end;
    waiting := count[0] + count[1];
    for s: Stream do
      if arrival[s] != 0 & count[s] < PLACES then
        place[s][count[s]].channel := arrival[s] - 1;
        place[s][count[s]].older := count[other(s)];
        place[s][count[s]].rank := waiting;
        waiting := waiting + 1;
        count[s] := count[s] + 1;
      end;
    end;
  end;
end;

-- Properties

invariant "older count matches arrival order"
  forall s: Stream do forall p: Place do
    valid(s, p) -> place[s][p].older = older_by_rank(s, p)
  end end;

liveness "every waiting request is taken"
  count[0] = 0 & count[1] = 0;

cover "request taken past its own stream's request for a full channel"
  exists s: Stream do
    count[s] = 2 & fill[place[s][0].channel] = DEPTH
      & place[s][1].channel != place[s][0].channel
      & fill[place[s][1].channel] < DEPTH
  end;

cover "both streams wait on one full channel"
  count[0] = 2 & count[1] = 2 & fill[0] = DEPTH;
