Partition ECO on the routed database
====================================

The routed partition (detailed route clean after four rounds, 0 violations,
no antenna rule in the kit) was timed on extracted wires at the start of the
ECO stage::

  worst slack max -24.0
  worst slack min 1.9

33 endpoints missed setup, all on the exporter's lookup (``u_touched.
export_lookup``) and the S3 add, the same paths that had 3.9 ps of slack at
placement and -38.1 ps at global route.

The first two ECO runs failed:

- ``repair_timing -setup`` stopped with ``RSZ-0074 Failed to build tree from
  global routes`` as soon as it tried to rebuffer a net: the global routes
  loaded with the routed database no longer match the detailed wires. The ECO
  now repairs setup by sizing and threshold swaps alone, and hold by buffers,
  which need no tree.
- With extraction in the same session, the ECO's detailed route began with
  302,985 violations, since ``extract_parasitics`` drops the router's patches
  from the database that it reads. Extraction now runs in a session of its own
  (``flow/extract.tcl``) and the ECO reads its SPEF.

In the third run sizing took setup from -24.0 only a little (4 cells sized up,
18 pin swaps, no threshold swap, because the cells on those paths are
already SLVT or at their largest size), and 3 hold buffers mended the 6
hold endpoints under the 3 ps margin. 64 nets lost their wires and were
routed again. The remaining setup miss is listed in ``signoff/pending``.

=====================  ============  ===========  ==========
Partition              Setup WNS     Setup TNS    Hold WNS
=====================  ============  ===========  ==========
Clock tree, estimated  -3.3          -6.3         -5.3
Global route           -38.1         -561.5       +5.1
Routed, extracted      -24.0         \\-           +1.9
=====================  ============  ===========  ==========

The lookup path crosses the partition from the bank address registers to
the touched-bit tables (about 870 ps of logic at SS). It is the first
candidate for an RTL change after freeze, which needs this record as its
reason.
