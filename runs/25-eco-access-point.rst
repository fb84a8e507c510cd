=====================================================
Run 32: the ECO rounds past the pin access error
=====================================================

Runs 30 and 31 stopped in the group's first ECO round on a router error
(``runs/24-make-signoff-liberty.rst``)::

   [ERROR DRT-1231] Pin u_occupancy/ge1\[245\]$_DFFE_PP_/SE does not have access point

The pin is the scan enable of a flip-flop that the round did not touch, and
a plain router session on the untouched routed database stopped there too.

1 Change
========

The round's route session is now repeated while each attempt stops on a new
pin of this kind (commit ``51e0358``). After a failed attempt the Makefile
takes the pin from the log's DRT-1231 line and adds it to a list next to the
repair database (``*_repair.odb.access``). The next attempt clears the wires
of the net on each listed pin before the router starts, and counts that net
as touched, so that the session also stops if the router leaves it without
wires (FLW-9307). The loop stops after six attempts, or when an attempt fails
without naming a new pin. A listed pin that names no instance stops the
session on FLW-9312 (``make eco-bad-input ECO_CASES=access:9312``, run on
run 31's routed group with ``ECO_CASE_NET=net4747``: ``pass access: stopped
on FLW-9312``).

No other stage, setting or grid changed. The cause inside the router of the
missing access point was not found.

2 Run 32: the rounds by hand on run 31's database
=================================================

Run 32 applies the three rounds of the group by hand, at six threads, with
the same environment as the Makefile's rounds, to the repair database of run
31's first round (five VT swaps, setup at SS from -25.8 ps to +8.7 ps as the
repair estimated). The pin was listed by hand from run 31's log, so the
setup round's route session is the loop's second attempt; the first attempt
is run 31's own.

* Setup at SS: net4747 cleared first; 83 violations after the first pass,
  0 after the second; no kept net changed; 7 min 22 s. After the round:
  setup +8.96 ps at SS, hold +18.06 ps.
* Hold at FF, func: repair changed nothing (hold +3.05 ps), and the
  database was written unchanged.
* Hold at FF, shift: 47 cells new or changed, 94 nets touched; routed on
  the first attempt with no violation; two kept nets changed. After the
  round: hold +0.55 ps at FF.

The figures are the round's own extraction and timing (``report_worst_slack``
in the report session), not ``signoff``'s. Only the first round's router
session met the error; the later sessions, on databases that a round's
router had written, routed on their first attempt.

Not run in run 32: the final stage, ``signoff`` and the top. These come from
``make signoff`` runs 33 to 35 (``runs/26-signoff-liberty-grids.rst``).
