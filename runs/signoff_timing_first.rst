Sign-off timing on the first routed pass
========================================

``signoff run signoff/hessle_mre.toml --only timing -j 6`` on the database of
run ``detailed_route`` (the first placement at 206 x 172 um, RTL of
b4b9585), with that run's ``1_synth.v``, ``6_final.odb`` and ``6_final.gds``
copied to the paths that the configuration names. Parasitics were extracted
afresh by the command. The RTL has changed since, so the setup figure shows
the old descriptor store.

::

    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      11 of 11 items passed
    FAIL  slack        31 of 36 items passed
      fail setup/func/SS: -0.29247 ns, read_bank_q[0] to read_forward_word_q[24]; 2424 of 19251 endpoints miss
      fail hold/func/FF: -0.002373 ns, pb_ntf_group[5] to the session tail register file's raddr_in[4]; 24 endpoints
      fail hold/shift/SS: -0.094056 ns, scan_in[0] to u_release/entry[13][13] SI; 4 endpoints
      fail hold/shift/TT: -0.087412 ns, same path; 3 endpoints
      fail hold/shift/FF: -0.08429 ns, same path; 28 endpoints
    PASS  exceptions   3 of 3 items passed
    FAIL  constrained  17 of 19 items passed
      fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0] ...
      fail output_delay/func: 8 outputs have no set_output_delay: scan_out[0] ...
    FAIL  clocks       14 of 16 items passed
      fail slew/func/TT: 87.454 ps (at most 60), u_core_reset_sync/stage1 CLK; 1 of 8629 pins over
      fail slew/shift/TT: the same pin
    PASS  sdc          20 of 20 items passed

What each miss needs:

* Setup at SS: the descriptor store of that RTL. The RTL of 308cf89 places
  at -0.032 ns (run ``ci_308cf89``); after the tree its worst paths are the
  successor-map clock-gate enables (run ``cts_308cf89``).
* Hold in shift: the scan input path to the first flip-flop of chain 0 wants
  delay cells at ``scan_in``; the back end repairs hold in ``func`` only.
* Constrained: in ``func`` the stitched chains make paths from ``scan_in`` and
  to ``scan_out``, which need port delays as well as their false paths.
* Clocks: the core reset synchronizer's first stage sits on a leaf with a
  slow edge (87 ps at TT against 60).

Not run here: every group other than timing. This is not a sign-off run.
