Constraint checks that stopped the first placements
===================================================

The placement stage reads ``flow/constraints/func.sdc`` through
``flow/read_constraints.tcl``, which stops on an SDC warning about an object
that is not found and on any output of ``check_setup``. Both fired once.

Bus ports split by synthesis
----------------------------

``splitnets -ports`` in synthesis turned every bus into scalar ports named
``pb_ntf_ptr[0]`` and so on. ``get_ports {pb_ntf_ptr[*]}`` then stopped the
SDC with ``Error: func.sdc, 17 stoi``. The ports now stay vectors (the step
was removed), which is also what the RTL declares.

Reset inputs without a start clock
----------------------------------

``rst_n`` and ``rst_axi_n`` had only ``set_max_delay -ignore_clock_latency``
and ``set_false_path -hold``. check_setup reported::

    Warning: There are 2 unconstrained endpoints.
      u_axi_reset_sync/stage1$_DFF_P_/D
      u_core_reset_sync/stage1$_DFF_P_/D

Each reset now has ``set_input_delay 0`` on its own clock, so the path has a
start clock and the bound of 1,111 ps replaces its setup check. check_setup is
clean after the change. Whether signoff's ``--early`` accepts this form was
not yet run at the time of writing.
