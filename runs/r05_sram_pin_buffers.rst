Buffers at the SRAM pins
========================

Run r04 left 9 slew and 5 capacitance misses at SRAM pins, on nets that run around an inner macro.
The routing repair of r04 now also reads the slew and capacitance violators among the SRAM pins on
the extracted wiring and puts an ``sg13g2_buf_4`` 4 um outside the macro edge at each: for an input
pin it drives only the short stub, for an output pin it is the only load. The run restarted from the
detailed route of r04 in a copy of its build folder.

``insert_buffer`` stopped the session in the detailed placer (a floating-point exception in
``pointOffMacro``), so the buffers are made in the database. The resizer then refused to run on the
edited database (EST-0104, and EST-0005 or RSZ-0074 with the global routes reloaded), so in this run
the buffers went in after the timing repair. The flow's final report::

   all      setup slow: worst   0.039 ns, TNS     0.000 ns,     0 of 32631 endpoints failing
   all      hold  slow: worst   0.103 ns, TNS     0.000 ns,     0 of 32493 endpoints failing
   all      hold  fast: worst  -0.002 ns, TNS    -0.002 ns,     1 of 32493 endpoints failing

The hold miss is at ``u_beta_ram/u_macro/A_DIN[7]``, one of the buffered pins: with the sharp slew of
the new buffer the macro's hold time at fast rose to 0.43 ns, more than the buffer added. The stage
now times the hold of every buffered input pin and adds ``sg13g2_buf_2`` cells in its stub until the
slack reaches the 0.1 ns margin (run r06). No sign-off run was made on r05.
