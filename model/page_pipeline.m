-- ----------------------------------------------------------------------------
-- page_pipeline.m
-- Page allocator and release pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- The model was cut down to finish within five minutes. Descriptors go
-- straight into the scheduler queues at the last beat, without the holding
-- registers and enqueue arbiters. Grants in consecutive slots are reachable but
-- have no cover property, because the checker bit that marks them adds about a
-- quarter to the state space. The walker may take a discard in the cycle it is
-- raised. Round robin is not modeled: the allocator, the walker and the
-- schedulers may pick any requester. Flush, a core reset in mid-traffic and the
-- 16-cycle delay of the quota pulses are not modeled.

-- ============================================================================
-- Sizes
-- ============================================================================

-- Two links at PAGES/4 would leave half of the buffer to nobody. The quota is
-- PAGES/LINKS instead, so the quotas fill the buffer as they do with four links.
const
  LINKS : 2;
  PORTS : 2;
  PAGES : 4;
  QUOTA : 2;

-- ============================================================================
-- Types
-- ============================================================================

type
  Link    : scalarset(LINKS);
  Port    : scalarset(PORTS);
  Page    : scalarset(PAGES);
  Amount  : 0..QUOTA;
  Length  : 1..QUOTA;
  Readers : 0..PORTS;
  Slot    : 0..QUOTA - 1;
  Total   : 0..PAGES;
  Sum     : 0..2 * PAGES;

  Phase : enum { Idle, Storing, Dropping };

  -- head, doomed, need and ahead are checker state and not part of the block
  PageEntry : record
    free   : boolean;
    owner  : Link;
    count  : Readers;
    next   : Page;
    head   : Page;
    doomed : boolean;
    need   : array [Port] of boolean;
    ahead  : array [Port] of Amount;
  end;

  PageUse : record
    page    : Page;
    readers : Readers;
    prev    : Page;
  end;

  Discard : record
    first : Page;
    pages : Amount;
  end;

  -- use and charge_return are pulses, taken at the end of the cycle
  Ingress : record
    credit        : Amount;
    spare         : Page;
    phase         : Phase;
    enable        : array [Port] of boolean;
    readers       : Readers;
    pages         : Amount;
    bad           : boolean;
    charged       : Amount;
    written       : Amount;
    first         : Page;
    last          : Page;
    failed        : boolean;
    discard       : Discard;
    use           : PageUse;
    charge_return : Amount;
  end;

  Descriptor : record
    first : Page;
    pages : Amount;
  end;

  Queue : record
    length : 0..QUOTA;
    entry  : array [Slot] of Descriptor;
  end;

  -- release is a pulse, taken at the end of the cycle
  Scheduler : record
    queue   : array [Link] of Queue;
    link    : Link;
    first   : Page;
    page    : Page;
    left    : Amount;
    release : Page;
  end;

  Grant : record
    page : Page;
    link : Link;
  end;

  Walker : record
    link : Link;
    page : Page;
    left : Amount;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  ingress   : array [Link] of Ingress;
  scheduler : array [Port] of Scheduler;
  page      : array [Page] of PageEntry;
  held      : array [Link] of Amount;
  counter   : array [Link] of Amount;
  pulse     : array [Link] of boolean;
  candidate : Grant;
  grant     : Grant;
  walker    : Walker;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure ClearPage(p : Page);
begin
  undefine page[p];
  page[p].free := true;
end;

function Waiting(x : Port; l : Link) : Amount;
var n : Amount;
begin
  n := 0;
  for p : Page do
    if !page[p].free & page[p].owner = l & !isundefined(page[p].ahead[x]) then
      n := n + 1;
    end;
  end;
  return n;
end;

function InPacket(p : Page; first : Page; pages : Amount) : boolean;
var q : Page;
begin
  q := first;
  for i : 1..QUOTA do
    if i <= pages then
      if q = p then
        return true;
      end;
      if i < pages then
        q := page[q].next;
      end;
    end;
  end;
  return false;
end;

function Requesting(l : Link) : boolean;
begin
  return isundefined(ingress[l].spare);
end;

function FreePages() : Total;
var n : Total;
begin
  n := 0;
  for p : Page do
    if page[p].free then
      n := n + 1;
    end;
  end;
  return n;
end;

function HeldPages() : Sum;
var n : Sum;
begin
  n := 0;
  for l : Link do
    n := n + held[l];
  end;
  return n;
end;

function OwnedPages(l : Link) : Total;
var n : Total;
begin
  n := 0;
  for p : Page do
    if !page[p].free & page[p].owner = l then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Charges not yet handed back to the return counter
function Outstanding(l : Link) : Sum;
var n : Sum;
begin
  n := ingress[l].charge_return;
  for p : Page do
    if !page[p].free & page[p].owner = l & !isundefined(page[p].count) & !page[p].doomed then
      n := n + 1;
    end;
  end;
  if !isundefined(ingress[l].use.page) then
    n := n + 1;
  end;
  if ingress[l].phase = Dropping | (ingress[l].phase = Storing & ingress[l].failed) then
    n := n + ingress[l].charged;
  end;
  return n;
end;

function Quiet() : boolean;
begin
  for l : Link do
    if ingress[l].credit != QUOTA | ingress[l].phase != Idle | counter[l] != 0 | pulse[l] |
       ingress[l].charge_return != 0 | !isundefined(ingress[l].use.page) |
       !isundefined(ingress[l].discard.first) then
      return false;
    end;
  end;
  for x : Port do
    if !isundefined(scheduler[x].link) | !isundefined(scheduler[x].release) then
      return false;
    end;
    for l : Link do
      if scheduler[x].queue[l].length != 0 then
        return false;
      end;
    end;
  end;
  for p : Page do
    if !page[p].free & !isundefined(page[p].count) then
      return false;
    end;
  end;
  return isundefined(walker.link);
end;

-- The page link is read from the table in the cycle of the release.
procedure ReadPage(x : Port);
var p : Page;
begin
  alias s : scheduler[x] do
    p := s.page;
    if page[p].free | page[p].owner != s.link | isundefined(page[p].count) |
       page[p].head != s.first | page[p].doomed | !page[p].need[x] then
      error "reader reads a page not written for its packet";
    end;
    page[p].need[x] := false;
    s.release := p;
    s.left := s.left - 1;
    if s.left = 0 then
      undefine s.link;
      undefine s.first;
      undefine s.page;
      undefine s.left;
    else
      if isundefined(page[p].next) then
        error "reader finds no page link";
      end;
      s.page := page[p].next;
    end;
  end;
end;

-- A packet with a length error may end at any beat, so its length is left open.
function Planned(l : Link) : Amount;
begin
  if ingress[l].phase = Storing & ingress[l].bad then
    return QUOTA;
  end;
  return ingress[l].pages;
end;

function InUse(p : Page; l : Link) : boolean;
begin
  return !page[p].free & page[p].owner = l & !isundefined(page[p].count);
end;

procedure StartStored(l : Link; readers : Readers; pages : Length; bad : boolean);
begin
  alias i : ingress[l] do
    i.credit := i.credit - 1;
    i.phase := Storing;
    i.readers := readers;
    i.bad := bad;
    if !bad then
      i.pages := pages;
    end;
    i.charged := 1;
    i.written := 1;
    i.failed := false;
    i.first := i.spare;
    i.last := i.spare;
    i.use.page := i.spare;
    i.use.readers := readers;
  end;
end;

-- Writing stops, and the pages written so far go to the walker.
procedure Fail(l : Link);
begin
  ingress[l].failed := true;
  for p : Page do
    if InUse(p, l) & InPacket(p, ingress[l].first, ingress[l].written) then
      page[p].doomed := true;
    end;
  end;
end;

procedure EndPacket(l : Link);
begin
  alias i : ingress[l] do
    undefine i.enable;
    undefine i.readers;
    undefine i.pages;
    undefine i.bad;
    undefine i.charged;
    undefine i.written;
    undefine i.first;
    undefine i.last;
    undefine i.failed;
    i.phase := Idle;
  end;
end;

-- ============================================================================
-- Start: just after a core reset
-- ============================================================================

-- The return counters start full, which stands for the quota pulses sent
-- after every core reset. The decoder has cleared its own count.
startstate "after core reset"
begin
  for p : Page do
    ClearPage(p);
  end;
  for l : Link do
    undefine ingress[l];
    ingress[l].credit := 0;
    ingress[l].phase := Idle;
    ingress[l].charge_return := 0;
    held[l] := 0;
    counter[l] := QUOTA;
    pulse[l] := false;
  end;
  for x : Port do
    undefine scheduler[x];
    for l : Link do
      scheduler[x].queue[l].length := 0;
    end;
  end;
  undefine candidate;
  undefine grant;
  undefine walker;
end;

-- ============================================================================
-- Link decoder and ingress, within a cycle
-- ============================================================================

ruleset l : Link; n : Length; bad : boolean do

  ruleset x : Port do
    rule "header for one port"
      ingress[l].phase = Idle & ingress[l].credit > 0 &
      !isundefined(ingress[l].spare) & isundefined(ingress[l].use.page)
    ==>
    begin
      for y : Port do
        ingress[l].enable[y] := (y = x);
      end;
      StartStored(l, 1, n, bad);
    end;
  end;

  rule "header for both ports"
    ingress[l].phase = Idle & ingress[l].credit > 0 &
    !isundefined(ingress[l].spare) & isundefined(ingress[l].use.page)
  ==>
  begin
    for y : Port do
      ingress[l].enable[y] := true;
    end;
    StartStored(l, 2, n, bad);
  end;

end;

-- uncorrectable, oversize or no port enabled
ruleset l : Link; n : Length do
  rule "header dropped"
    ingress[l].phase = Idle & ingress[l].credit > 0
  ==>
  begin
    ingress[l].credit := ingress[l].credit - 1;
    ingress[l].phase := Dropping;
    ingress[l].pages := n;
    ingress[l].charged := 1;
  end;
end;

ruleset l : Link do

  rule "beat starts a page"
    ingress[l].phase = Storing & !ingress[l].failed &
    ingress[l].charged < Planned(l) & ingress[l].credit > 0 &
    !isundefined(ingress[l].spare) & isundefined(ingress[l].use.page)
  ==>
  begin
    alias i : ingress[l] do
      i.credit := i.credit - 1;
      i.charged := i.charged + 1;
      i.written := i.written + 1;
      i.use.page := i.spare;
      i.use.readers := i.readers;
      i.use.prev := i.last;
      i.last := i.spare;
    end;
  end;

  -- charged up to the cap, but never written
  rule "beat starts a page, not written"
    (ingress[l].phase = Dropping | (ingress[l].phase = Storing & ingress[l].failed)) &
    ingress[l].charged < Planned(l) & ingress[l].credit > 0
  ==>
  begin
    ingress[l].credit := ingress[l].credit - 1;
    ingress[l].charged := ingress[l].charged + 1;
  end;

  -- found before the last beat, once the beats pass the word count
  rule "length error"
    ingress[l].phase = Storing & ingress[l].bad & !ingress[l].failed & isundefined(ingress[l].use.page)
  ==>
  begin
    Fail(l);
  end;

  -- Descriptors go straight into the queues, after the cycle that wrote the
  -- last page link.
  rule "last beat, stored"
    ingress[l].phase = Storing & !ingress[l].bad &
    ingress[l].charged = ingress[l].pages & isundefined(ingress[l].use.page)
  ==>
  begin
    alias i : ingress[l] do
      for x : Port do
        if i.enable[x] then
          page[i.first].ahead[x] := Waiting(x, l);
          for p : Page do
            if InUse(p, l) & InPacket(p, i.first, i.written) then
              page[p].need[x] := true;
            end;
          end;
          alias q : scheduler[x].queue[l] do
            if q.length = QUOTA then
              error "descriptor queue overflow";
            end;
            q.entry[q.length].first := i.first;
            q.entry[q.length].pages := i.written;
            q.length := q.length + 1;
          end;
        end;
      end;
    end;
    EndPacket(l);
  end;

  rule "last beat, dropped"
    ingress[l].phase = Dropping & ingress[l].charged = ingress[l].pages &
    ingress[l].charge_return = 0
  ==>
  begin
    ingress[l].charge_return := ingress[l].charged;
    EndPacket(l);
  end;

  -- last early, or a length error found earlier
  rule "last beat, discarded"
    ingress[l].phase = Storing & ingress[l].bad & isundefined(ingress[l].use.page) &
    isundefined(ingress[l].discard.first) & ingress[l].charge_return = 0
  ==>
  begin
    if !ingress[l].failed then
      Fail(l);
    end;
    alias i : ingress[l] do
      i.discard.first := i.first;
      i.discard.pages := i.written;
      i.charge_return := i.charged;
    end;
    EndPacket(l);
  end;

end;

-- ============================================================================
-- Output schedulers, within a cycle
-- ============================================================================

ruleset x : Port; l : Link do

  rule "start packet"
    isundefined(scheduler[x].link) & isundefined(scheduler[x].release) &
    scheduler[x].queue[l].length > 0
  ==>
  var f : Page;
  begin
    alias s : scheduler[x]; q : scheduler[x].queue[l] do
      f := q.entry[0].first;
      if page[f].ahead[x] != 0 then
        error "descriptor leaves before an older one of its link";
      end;
      undefine page[f].ahead[x];
      for p : Page do
        if !page[p].free & page[p].owner = l & !isundefined(page[p].ahead[x]) then
          page[p].ahead[x] := page[p].ahead[x] - 1;
        end;
      end;
      s.link := l;
      s.first := f;
      s.page := f;
      s.left := q.entry[0].pages;
      for i : Slot do
        if i < q.length - 1 then
          q.entry[i] := q.entry[i + 1];
        end;
      end;
      q.length := q.length - 1;
      undefine q.entry[q.length];
    end;
    ReadPage(x);
  end;

end;

ruleset x : Port do
  rule "read page and release"
    !isundefined(scheduler[x].link) & isundefined(scheduler[x].release)
  ==>
  begin
    ReadPage(x);
  end;
end;

-- ============================================================================
-- Clock edge: buffer manager tables and ingress registers
-- ============================================================================

-- Search only while no grant is going out. A search in the grant cycle would
-- still see the granted page free and the spare slot of its link empty.
ruleset l : Link; p : Page do
  rule "search"
    isundefined(grant.page) & isundefined(candidate.page) &
    Requesting(l) & held[l] < QUOTA & page[p].free
  ==>
  begin
    candidate.page := p;
    candidate.link := l;
  end;
end;

ruleset l : Link do
  rule "walker takes discard"
    isundefined(walker.link) & !isundefined(ingress[l].discard.first)
  ==>
  begin
    walker.link := l;
    walker.page := ingress[l].discard.first;
    walker.left := ingress[l].discard.pages;
    undefine ingress[l].discard;
  end;
end;

rule "clock"
  true
==>
var
  freeing  : array [Page] of 0..3;
  granting : array [Page] of boolean;
  released : array [Page] of Readers;
  gained   : array [Link] of 0..1;
  freed    : array [Link] of 0..3;
  returned : array [Link] of Sum;
  sent     : array [Link] of 0..1;
  p        : Page;
begin
  for q : Page do
    freeing[q] := 0;
    granting[q] := false;
    released[q] := 0;
  end;
  for l : Link do
    gained[l] := 0;
    freed[l] := 0;
    returned[l] := ingress[l].charge_return;
    sent[l] := 0;
  end;

  -- credit pulses
  for l : Link do
    if pulse[l] then
      if ingress[l].credit = QUOTA then
        error "credit pulse beyond the quota";
      end;
      ingress[l].credit := ingress[l].credit + 1;
    end;
    pulse[l] := counter[l] != 0;
    if counter[l] != 0 then
      sent[l] := 1;
    end;
  end;

  -- grant stage
  if !isundefined(grant.page) then
    if !page[grant.page].free then
      error "page granted twice before it is freed";
    end;
    if !isundefined(ingress[grant.link].spare) then
      error "grant to a full spare slot";
    end;
    granting[grant.page] := true;
    gained[grant.link] := 1;
    page[grant.page].owner := grant.link;
    ingress[grant.link].spare := grant.page;
    undefine grant;
  end;

  -- search stage
  grant := candidate;
  undefine candidate;

  -- page use and page links
  for l : Link do
    if !isundefined(ingress[l].use.page) then
      alias u : ingress[l].use; q : ingress[l].use.page do
        if page[q].free | page[q].owner != l | !isundefined(page[q].count) then
          error "page use of a page not granted to this link";
        end;
        page[q].count := u.readers;
        page[q].doomed := false;
        for y : Port do
          page[q].need[y] := false;
        end;
        if isundefined(u.prev) then
          page[q].head := q;
        else
          if page[u.prev].free | page[u.prev].owner != l | !isundefined(page[u.prev].next) then
            error "page link from a page that is not the last of this packet";
          end;
          page[u.prev].next := q;
          page[q].head := page[u.prev].head;
        end;
      end;
      undefine ingress[l].spare;
      undefine ingress[l].use;
    end;
  end;

  -- releases, both ports at once
  for x : Port do
    if !isundefined(scheduler[x].release) then
      p := scheduler[x].release;
      released[p] := released[p] + 1;
      undefine scheduler[x].release;
    end;
  end;
  cover "both readers release one page in one cycle"
    exists q : Page do released[q] = 2 end;
  for q : Page do
    if released[q] != 0 then
      if page[q].free | isundefined(page[q].count) | page[q].count < released[q] then
        error "release of a page that no reader holds";
      end;
      page[q].count := page[q].count - released[q];
      if page[q].count = 0 then
        freeing[q] := freeing[q] + 1;
        freed[page[q].owner] := freed[page[q].owner] + 1;
        returned[page[q].owner] := returned[page[q].owner] + 1;
      end;
    end;
  end;

  -- discard walker
  cover "walker frees in the cycle of a release"
    !isundefined(walker.link) & exists q : Page do released[q] != 0 end;
  if !isundefined(walker.link) then
    p := walker.page;
    if page[p].free | page[p].owner != walker.link | isundefined(page[p].count) |
       !page[p].doomed then
      error "walker frees a page its packet does not own";
    end;
    freeing[p] := freeing[p] + 1;
    freed[walker.link] := freed[walker.link] + 1;
    walker.left := walker.left - 1;
    if walker.left = 0 then
      undefine walker;
    else
      if isundefined(page[p].next) then
        error "walker runs off the end of the page links";
      end;
      walker.page := page[p].next;
    end;
  end;

  -- bitmap update
  cover "a page is freed in the cycle of a grant"
    exists q : Page do granting[q] end & exists q : Page do freeing[q] = 1 end;
  for q : Page do
    if freeing[q] > 1 then
      error "page freed twice in one cycle";
    end;
    if freeing[q] = 1 & granting[q] then
      error "release and grant of one page in one cycle";
    end;
    if freeing[q] = 1 then
      for y : Port do
        if page[q].need[y] then
          error "page freed while a reader still needs it";
        end;
      end;
      ClearPage(q);
    end;
    if granting[q] then
      page[q].free := false;
    end;
  end;

  -- held counts and return counters
  for l : Link do
    if held[l] + gained[l] < freed[l] then
      error "more pages freed than the link holds";
    end;
    held[l] := held[l] + gained[l] - freed[l];
    if counter[l] + returned[l] - sent[l] > QUOTA then
      error "credit return beyond the quota";
    end;
    counter[l] := counter[l] + returned[l] - sent[l];
    ingress[l].charge_return := 0;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "free and held pages add up to PAGES"
  FreePages() + HeldPages() = PAGES;

invariant "held count matches the owned pages"
  forall l : Link do held[l] = OwnedPages(l) end;

invariant "a spare page is owned and not in use"
  forall l : Link do
    !isundefined(ingress[l].spare) ->
      (!page[ingress[l].spare].free & page[ingress[l].spare].owner = l &
       isundefined(page[ingress[l].spare].count))
  end;

invariant "an owned page is in use or is the spare of its owner"
  forall p : Page do
    (!page[p].free & isundefined(page[p].count)) ->
      (!isundefined(ingress[page[p].owner].spare) & ingress[page[p].owner].spare = p)
  end;

invariant "credits of a link add up to the quota"
  forall l : Link do
    ingress[l].credit + Outstanding(l) + counter[l] + (pulse[l] ? 1 : 0) = QUOTA
  end;

liveness "the buffer can always drain"
  Quiet();
