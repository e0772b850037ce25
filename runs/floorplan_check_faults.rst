Floorplan check on bad inputs
=============================

The floorplan check (``scripts/check_floorplan.tcl``) was run on two inputs
that break the partition's targets, to see it fail. Both used the placed
partition of the 92 x 75 um run.

A settings copy under ``build/pd/faults`` with the fault patch applied lets
signals route on M7::

    cp flow/rseq_port.cfg.tcl build/pd/faults/flow/
    patch -d build/pd/faults -p1 < tests/cases/faults/port_routing_layer.patch
    LEVEL=rseq_port BUILD_DIR=build/rseq_port PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
      SETTINGS=build/pd/faults/flow/rseq_port.cfg.tcl \
      openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

It exits 1::

      FAIL  signal routing stops at M7, the limit M6
    Floorplan check: 1 failed

A DEF copy with ``rx0_data[5]`` moved from the south edge to the north edge
(``PLACED ( 6057 18 ) N`` made ``PLACED ( 6057 74982 ) S``), run with
``DEF=build/pd/faults/pin_side.def``, also exits 1::

      FAIL  266 pins of rx0_* rx1_* tx_* on the bottom edge (1 elsewhere, first rx0_data[5])
      FAIL  67 pins of rx0_* on bottom 0.0-27.6 um (1 outside)
    Floorplan check: 2 failed

On the unchanged settings and DEF the same command passes every item.
