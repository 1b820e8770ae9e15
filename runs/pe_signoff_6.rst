Partition signed off again on its rewritten GDS
===============================================

While the top's flow scripts were edited in ``top_route_1``, ``make`` ran the partition's stages
from its ECO onward again (flow ``039c7b7``). They made no change: the ECO's clock root step is the
top's only, the routing round found no hold miss and no net in the route's report, and the final
database came out byte-identical to that of ``pe_signoff_5`` (SHA-256 ``9bf6f03c...``). The GDS was
streamed again and differs only in its date, so ``signoff run signoff/parse_engine.toml`` (6 jobs)
was run on it::

    SIGNOFF PASS parse_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup +28.9 ps and hold +3.5 ps at 1.0416 ns, static IR drop 0.62%, 31.2 mW, utilization 47.8%
with fillers counted by sign-off's placement check, mean clock arrival 413.7 ps at SS: the figures
of ``pe_signoff_5``, and within 2% of ``runs/signoff.csv`` (``record`` passed).
