r12: the release 1.3 base with the ring reset and MBIST status repaired
======================================================================

r12 is a new base layout from synthesis, on r11's flow unchanged. Its RTL
differs from release 1.2's in the ring stage, the MBIST sequencer and the
revision (commit ``15e5132``).

The faults
----------

Three faults at reset sat in the clock-domain crossings of release 1.2.

* A ring reset cleared the request FIFO's read pointer and the request at
  once, while the request could already be inside the core's synchronizer.
  The core then carried out whatever slot 0 held. With CONFIG_2 written to
  A and then B and CONFIG_6 written to C in slot 3, a ring reset 0.15 to
  3.15 ns after the request rose left CONFIG_2 at A, and a burst of four
  writes came out of claim order.
* The ring reset also cleared the acknowledge synchronizer, while the core
  kept its acknowledge high until it saw the request fall. With ``clk``
  slower than ``ring_clk`` a request claimed after the reset met the old
  acknowledge, so the core carried out nothing and the ring stage still
  popped the entry, or the request still crossing took the new head.
* A core reset cleared done, pass, refused and the fail map of the MBIST
  status on one ``clk`` edge, and the 13 bits cross to ``jtag_tck`` through
  independent synchronizers, so a capture could pair done = 1 with a
  cleared pass (0x0001, a false failure).

The repair
----------

The queue pointers now take the ring reset on ``ring_clk`` edges and keep
the entry whose request is up. Only the core reset clears the request and
the acknowledge synchronizer, so a raised request finishes its four-phase
handshake whatever the ratio of the clocks, and the next one waits for the
acknowledge to fall. A read raised before a ring reset is still carried
out, but a flag that the ring reset sets drops its response. In a core
reset the MBIST sequencer clears pass, refused and the fail map only once
done is 0, one ``clk`` edge after done, as after an accepted request. The
revision moves to 3.

The bench's new sweeps (doc/verification.rst, runs ring, resets and mbist)
fail on release 1.2's RTL run with ``+revision=2`` and pass on r12's RTL:

.. list-table::
   :header-rows: 1

   * - sweep
     - release 1.2 RTL
     - r12 RTL
   * - ring reset 0.05 to 8.05 ns after the request of slot 3, 0.1 ns steps,
       write and read
     - CONFIG_2 stale at 21 of 81 and 22 of 81 moments
     - pass
   * - ring reset in a burst of four writes, 26 moments
     - out of claim order at 5
     - pass
   * - ring reset after a claim, ``clk`` at 16 ns, 64 write and 16 read
       moments
     - write after the reset lost at 32 and 8
     - pass
   * - the same with ``clk`` at 40 ns
     - lost at 24 and 6
     - pass
   * - core reset 0 to 1.7 ns before the status sample, 0.1 ns steps
     - no capture shows done = 0 with pass still set (3 read 0x0003, 15
       read 0x0000)
     - 11 of 18 read 0x0002, none reads 0x0001
