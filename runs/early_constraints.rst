Early sign-off of the constraints
=================================

``signoff run signoff/hessle_mre.toml --early build/hessle_mre/3_place.odb``
on the first placement of the RTL (see ``first_place.rst``), twice.

The first run failed ``exceptions``: the functional-mode false paths from
``scan_in`` and to ``scan_out`` matched no path, since the chains are not
stitched and ``scan_out`` is tied low::

    fail paths: 2 of 8 exceptions match no path in any mode: set_false_path at flow/constraints/func.sdc:22, ...

They were removed. The functional constraint on the scan ports belongs with
the stitching, when those paths exist. The shift mode now gives every port
one budget of 2 ns at 10 ns from ``flow/constraints/shift.sdc``, and the
shared part moved to ``common.sdc``.

The second run passed lock, placement (taps), constrained and exceptions,
and failed only ``sdc``, because the configuration has no ``[[timing.port]]``
entry for what the SDC sets beyond the specification's port budgets::

    fail input_delay/func: clk_axi_en: no [[timing.port]] gives input_ns (the SDC has [0, 0.4] ns as written at SS)
    fail driver/func: clk, clk_axi_en, eg_req_interface[0] and 129 more: driven by BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver
    fail load/func: eg_act_interface[0], ... no [[timing.port]] gives load_ff (the SDC has 4)
    fail input_delay/shift: ... (the SDC has [0, 2] ns as written at SS)

==================  ===========  ===========
check               first run    second run
==================  ===========  ===========
lock                pass         pass
placement           pass         pass
constrained         pass         pass
exceptions          fail         pass
sdc                 fail (7)     fail (7)
==================  ===========  ===========

What the configuration needs: a driver (``BUFx4_ASAP7_75t_L``) and
``load_ff = 4`` for every port, ``input_ns = [0.0, 0.4]`` for ``clk_axi_en``
in func, and ``input_ns``/``output_ns = [0.0, 2.0]`` for every port in shift.
The early run does not judge slack, clock latencies or reference pins.
