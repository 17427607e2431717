ECO scripts of earlier releases
===============================

The layout built from this checkout is a full run of the flow, so it needs
none of the functional ECOs that made releases 1.1 and 1.3. Their scripts,
patches and configurations are kept here as they were, for reference. No
make target, flow stage or CI step reads this folder. Each runs at its own
commit, where its paths and make targets are:

================================ ========= ===================================
file                             commit    run there with
================================ ========= ===================================
release_1.1/eco_serial.tcl       b63b914   ``make eco_serial`` (stage
                                           flow/aurillac_vpr/eco_serial.tcl)
release_1.3/eco_status.tcl       5ac5a10   ``make eco_status`` (stage
                                           flow/aurillac_vpr/eco_status.tcl)
release_1.3/eco_metal.tcl        5ac5a10   the same stage (flow/lib/eco_metal.tcl)
release_1.3/eco_paths.tcl        5ac5a10   ``make eco_paths`` (scripts/)
release_1.3/rtl_status.patch     5ac5a10   applied by ``make eco_status`` to a copy
release_1.3/tb_status.patch                of release 1.2's RTL and bench (eco/)
release_1.3/design.json          5ac5a10   the bench runs of that configuration
release_1.3/aurillac_vpr_status  5ac5a10   the sign-off of the ECO's own
.toml                                      configuration (signoff/ there)
release_1.3/eco_picture.py       4b03e40   ``make eco_picture`` (flow/lib/),
                                           which drew doc/eco_wires.png
================================ ========= ===================================
