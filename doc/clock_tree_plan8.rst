.. Made by scripts/clock_tree.py --plan from the derivative's placed DEF (make place DESIGN=thurso_spm8); do not edit by hand.

.. list-table::
   :header-rows: 1

   * - core_clk
     - placed
   * - sinks of the port's own domain (registers, SRAM clock pins, gates)
     - 1,036
   * - clock gates (domains of their own)
     - 185
   * - registers behind gates
     - 8,185
   * - gated domains of 8 sinks or fewer (the gate drives them)
     - 2
   * - largest gated domain
     - 256
   * - least leaf buffers
     - 1,173
   * - least buffers in all
     - 1,269
   * - least buffers at branch level 1 (1 = leaves): port's domain, gated domains
     - 130, 1,043
   * - least buffers at branch level 2 (1 = leaves): port's domain, gated domains
     - 17, 76
   * - least buffers at branch level 3 (1 = leaves): port's domain, gated domains
     - 3, 0
