-- ----------------------------------------------------------------------------
-- page_messages.m
-- Page ownership protocol as messages
-- ----------------------------------------------------------------------------

-- The model was cut down to finish within five minutes. Grants, charge
-- returns and credit pulses are delivered in the step that sends them, so
-- their timing is checked only in page_pipeline.m. A scheduler takes a
-- descriptor and reads its first page in one step. Flush, a core reset in
-- mid-traffic (the start state is the state after one), the 16-cycle delay of
-- the quota pulses and the data path are not modeled.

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

  PageState : enum { Free, Granted, Written };
  Phase     : enum { Idle, Storing, Dropping };

  -- head, doomed, need and ahead are checker state and not part of the block
  PageEntry : record
    state  : PageState;
    owner  : Link;
    count  : Readers;
    next   : Page;
    head   : Page;
    doomed : boolean;
    need   : array [Port] of boolean;
    ahead  : array [Port] of Amount;
  end;

  Ingress : record
    credit     : Amount;
    spare      : Page;
    phase      : Phase;
    enable     : array [Port] of boolean;
    readers    : Readers;
    pages      : Amount;
    bad        : boolean;
    charged    : Amount;
    written    : Amount;
    first      : Page;
    last       : Page;
    failed     : boolean;
    hold       : array [Port] of boolean;
    hold_first : Page;
    hold_pages : Amount;
  end;

  UseMessage : record
    page    : Page;
    readers : Readers;
    prev    : Page;
  end;

  DiscardMessage : record
    first : Page;
    pages : Amount;
  end;

  Descriptor : record
    first : Page;
    pages : Amount;
  end;

  Queue : record
    length : 0..QUOTA;
    entry  : array [Slot] of Descriptor;
  end;

  Scheduler : record
    queue   : array [Link] of Queue;
    link    : Link;
    first   : Page;
    page    : Page;
    left    : Amount;
    release : Page;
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
  walker    : Walker;

  -- channels, empty when undefined or false
  request : array [Link] of boolean;
  use     : array [Link] of UseMessage;
  discard : array [Link] of DiscardMessage;

-- ============================================================================
-- Helpers
-- ============================================================================

procedure ClearPage(p : Page);
begin
  undefine page[p];
  page[p].state := Free;
end;

function Waiting(x : Port; l : Link) : Amount;
var n : Amount;
begin
  n := 0;
  for p : Page do
    if page[p].state = Written & page[p].owner = l & !isundefined(page[p].ahead[x]) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- pages of a packet, along its page links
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

function FreePages() : Total;
var n : Total;
begin
  n := 0;
  for p : Page do
    if page[p].state = Free then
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
    if page[p].state != Free & page[p].owner = l then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Charges not yet handed back to the return counter
function Outstanding(l : Link) : Sum;
var n : Sum;
begin
  n := 0;
  for p : Page do
    if page[p].state = Written & page[p].owner = l & !page[p].doomed then
      n := n + 1;
    end;
  end;
  if !isundefined(use[l].page) then
    n := n + 1;
  end;
  if ingress[l].phase = Dropping | (ingress[l].phase = Storing & ingress[l].failed) then
    n := n + ingress[l].charged;
  end;
  return n;
end;

-- The return counter takes a charge return in the cycle it is sent, so the
-- return is delivered in the same step.
procedure ChargeReturn(l : Link; charge : Amount);
begin
  if counter[l] + charge > QUOTA then
    error "charge return beyond the quota";
  end;
  counter[l] := counter[l] + charge;
end;

function Holders(p : Page) : Total;
var n : Total;
begin
  n := 0;
  for l : Link do
    if !isundefined(ingress[l].spare) & ingress[l].spare = p then n := n + 1; end;
    if !isundefined(use[l].page) & use[l].page = p then n := n + 1; end;
  end;
  return n;
end;

function Quiet() : boolean;
begin
  for l : Link do
    if ingress[l].credit != QUOTA | ingress[l].phase != Idle | counter[l] != 0 |
       !isundefined(use[l].page) | !isundefined(discard[l].first) then
      return false;
    end;
    for x : Port do
      if ingress[l].hold[x] then
        return false;
      end;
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
    if page[p].state = Written then
      return false;
    end;
  end;
  return isundefined(walker.link);
end;

-- Take the page link together with the release. Once released, the page can
-- be freed by the other reader and linked again by a new packet.
procedure ReadPage(x : Port);
var p : Page;
begin
  alias s : scheduler[x] do
    p := s.page;
    if page[p].state != Written | page[p].owner != s.link |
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
  return page[p].state = Written & page[p].owner = l;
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
    use[l].page := i.spare;
    use[l].readers := readers;
    undefine use[l].prev;
    undefine i.spare;
    request[l] := true;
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
    for x : Port do
      ingress[l].hold[x] := false;
    end;
    held[l] := 0;
    counter[l] := QUOTA;
    request[l] := true;
    undefine use[l];
    undefine discard[l];
  end;
  for x : Port do
    undefine scheduler[x];
    for l : Link do
      scheduler[x].queue[l].length := 0;
    end;
  end;
  undefine walker;
end;

-- ============================================================================
-- Link decoder and ingress
-- ============================================================================

ruleset l : Link; n : Length; bad : boolean do

  ruleset x : Port do
    rule "header for one port"
      ingress[l].phase = Idle & ingress[l].credit > 0 &
      !isundefined(ingress[l].spare) & isundefined(use[l].page)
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
    !isundefined(ingress[l].spare) & isundefined(use[l].page)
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
    !isundefined(ingress[l].spare) & isundefined(use[l].page)
  ==>
  begin
    alias i : ingress[l] do
      i.credit := i.credit - 1;
      i.charged := i.charged + 1;
      i.written := i.written + 1;
      use[l].page := i.spare;
      use[l].readers := i.readers;
      use[l].prev := i.last;
      i.last := i.spare;
      undefine i.spare;
      request[l] := true;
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
    ingress[l].phase = Storing & ingress[l].bad & !ingress[l].failed & isundefined(use[l].page)
  ==>
  begin
    Fail(l);
  end;

  -- Descriptors leave only once the last page link has been written.
  rule "last beat, stored"
    ingress[l].phase = Storing & !ingress[l].bad &
    ingress[l].charged = ingress[l].pages & isundefined(use[l].page) &
    forall x : Port do !ingress[l].hold[x] end
  ==>
  begin
    alias i : ingress[l] do
      i.hold_first := i.first;
      i.hold_pages := i.written;
      for x : Port do
        if i.enable[x] then
          page[i.first].ahead[x] := Waiting(x, l);
          for p : Page do
            if InUse(p, l) & InPacket(p, i.first, i.written) then
              page[p].need[x] := true;
            end;
          end;
        end;
        i.hold[x] := i.enable[x];
      end;
    end;
    EndPacket(l);
  end;

  rule "last beat, dropped"
    ingress[l].phase = Dropping & ingress[l].charged = ingress[l].pages
  ==>
  begin
    ChargeReturn(l, ingress[l].charged);
    EndPacket(l);
  end;

  -- last early, or a length error found earlier
  rule "last beat, discarded"
    ingress[l].phase = Storing & ingress[l].bad & isundefined(use[l].page) &
    isundefined(discard[l].first)
  ==>
  begin
    if !ingress[l].failed then
      Fail(l);
    end;
    discard[l].first := ingress[l].first;
    discard[l].pages := ingress[l].written;
    ChargeReturn(l, ingress[l].charged);
    EndPacket(l);
  end;

end;

-- ============================================================================
-- Buffer manager
-- ============================================================================

ruleset l : Link; p : Page do
  rule "grant a spare page"
    request[l] & held[l] < QUOTA & page[p].state = Free
  ==>
  begin
    if !isundefined(ingress[l].spare) then
      error "grant while the spare slot is full";
    end;
    page[p].state := Granted;
    page[p].owner := l;
    held[l] := held[l] + 1;
    ingress[l].spare := p;
    request[l] := false;
  end;
end;

ruleset l : Link do

  rule "page use"
    !isundefined(use[l].page)
  ==>
  begin
    alias q : use[l].page; prev : use[l].prev do
      if page[q].state != Granted | page[q].owner != l then
        error "page use of a page not granted to this link";
      end;
      page[q].state := Written;
      page[q].count := use[l].readers;
      page[q].doomed := false;
      for x : Port do
        page[q].need[x] := false;
      end;
      if isundefined(prev) then
        page[q].head := q;
      else
        if page[prev].state != Written | page[prev].owner != l |
           !isundefined(page[prev].next) then
          error "page link from a page that is not the last of this packet";
        end;
        page[prev].next := q;
        page[q].head := page[prev].head;
      end;
    end;
    undefine use[l];
  end;

  rule "walker takes discard"
    isundefined(walker.link) & !isundefined(discard[l].first)
  ==>
  begin
    walker.link := l;
    walker.page := discard[l].first;
    walker.left := discard[l].pages;
    undefine discard[l];
  end;

  rule "credit pulse"
    counter[l] != 0
  ==>
  begin
    if ingress[l].credit = QUOTA then
      error "credit pulse beyond the quota";
    end;
    counter[l] := counter[l] - 1;
    ingress[l].credit := ingress[l].credit + 1;
  end;

end;

ruleset x : Port do
  rule "release"
    !isundefined(scheduler[x].release)
  ==>
  begin
    alias p : scheduler[x].release do
      if page[p].state != Written | page[p].count = 0 then
        error "release of a page that no reader holds";
      end;
      page[p].count := page[p].count - 1;
      if page[p].count = 0 then
        for y : Port do
          if page[p].need[y] then
            error "page freed while a reader still needs it";
          end;
        end;
        if counter[page[p].owner] = QUOTA then
          error "credit return beyond the quota";
        end;
        held[page[p].owner] := held[page[p].owner] - 1;
        counter[page[p].owner] := counter[page[p].owner] + 1;
        ClearPage(p);
      end;
    end;
    undefine scheduler[x].release;
  end;
end;

rule "walker frees a page"
  !isundefined(walker.link)
==>
var p : Page;
begin
  p := walker.page;
  if page[p].state != Written | page[p].owner != walker.link | !page[p].doomed then
    error "walker frees a page its packet does not own";
  end;
  for y : Port do
    if page[p].need[y] then
      error "page freed while a reader still needs it";
    end;
  end;
  held[walker.link] := held[walker.link] - 1;
  walker.left := walker.left - 1;
  if walker.left = 0 then
    undefine walker;
  else
    if isundefined(page[p].next) then
      error "walker runs off the end of the page links";
    end;
    walker.page := page[p].next;
  end;
  ClearPage(p);
end;

-- ============================================================================
-- Output schedulers
-- ============================================================================

ruleset x : Port; l : Link do

  rule "enqueue descriptor"
    ingress[l].hold[x]
  ==>
  begin
    alias q : scheduler[x].queue[l] do
      if q.length = QUOTA then
        error "descriptor queue overflow";
      end;
      q.entry[q.length].first := ingress[l].hold_first;
      q.entry[q.length].pages := ingress[l].hold_pages;
      q.length := q.length + 1;
    end;
    ingress[l].hold[x] := false;
    if forall y : Port do !ingress[l].hold[y] end then
      undefine ingress[l].hold_first;
      undefine ingress[l].hold_pages;
    end;
  end;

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
        if page[p].state = Written & page[p].owner = l & !isundefined(page[p].ahead[x]) then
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
-- Properties
-- ============================================================================

invariant "free and held pages add up to PAGES"
  FreePages() + HeldPages() = PAGES;

invariant "held count matches the owned pages"
  forall l : Link do held[l] = OwnedPages(l) end;

invariant "a granted page has exactly one holder"
  forall p : Page do
    page[p].state = Granted ? Holders(p) = 1 : Holders(p) = 0
  end;

invariant "credits of a link add up to the quota"
  forall l : Link do
    ingress[l].credit + Outstanding(l) + counter[l] = QUOTA
  end;

liveness "the buffer can always drain"
  Quiet();
