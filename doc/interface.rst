.. ============================================================================
.. interface.rst : ports, words, arithmetic, registers and ordering
.. ============================================================================

##############################
K-Best MIMO Detector Subsystem
##############################

-----------------------
Interface Specification
-----------------------

=========
1 Ports
=========

The subsystem ``kbd_top`` has three streams on ``clk``, an AHB-Lite slave on ``hclk``, and its clock, reset and scan ports. The partition ``kbd_engine`` has its pins on the spine edge only, all on ``clk``. The direction in the tables is seen from the level itself.

1.1 kbd_top
-----------

The ports of the top are listed in the following table.

======================  =====  ===========  ==================================================
Port                    Dir    Clock        Function
======================  =====  ===========  ==================================================
``clk``                 in     own          core clock
``rst_n``               in     async        core reset, active low
``hclk``                in     own          fabric clock, asynchronous to ``clk``
``hresetn``             in     ``hclk``     fabric reset, active low, released synchronously
``test_mode``           in     static       1 bypasses the reset synchronizers
``scan_en``             in     static       scan shift enable
``scan_in[39:0]``       in     both         scan chain inputs
``scan_out[39:0]``      out    both         scan chain outputs
``rx_valid``            in     ``clk``      received vector offered
``rx_ready``            out    ``clk``      received vector taken
``rx_data[115:0]``      in     ``clk``      received vector, section 3.1
``ch_valid``            in     ``clk``      channel column offered
``ch_ready``            out    ``clk``      channel column taken
``ch_data[111:0]``      in     ``clk``      channel column, section 3.2
``llr_valid``           out    ``clk``      LLR word offered
``llr_ready``           in     ``clk``      LLR word taken
``llr_data[159:0]``     out    ``clk``      LLR word, section 3.3
``hsel``                in     ``hclk``     slave select
``haddr[11:0]``         in     ``hclk``     byte address
``htrans[1:0]``         in     ``hclk``     transfer type
``hwrite``              in     ``hclk``     1 for a write
``hsize[2:0]``          in     ``hclk``     transfer size, 2 for a word
``hwdata[31:0]``        in     ``hclk``     write data
``hready``              in     ``hclk``     previous transfer complete on the bus
``hreadyout``           out    ``hclk``     this slave's transfer complete
``hresp``               out    ``hclk``     1 for ERROR
``hrdata[31:0]``        out    ``hclk``     read data
======================  =====  ===========  ==================================================

1.2 kbd_engine
--------------

The ports of the engine are listed in the following table.

======================  =====  ================================================================
Port                    Dir    Function
======================  =====  ================================================================
``clk``                 in     core clock
``rst_n``               in     synchronous reset, active low, from the top's reset pipeline
``vec_valid``           in     vector offered
``vec_ready``           out    vector buffer has room
``vec_data[115:0]``     in     vector, format of ``rx_data``
``qr_valid``            in     QR word offered
``qr_ready``            out    QR buffer has room
``qr_addr[8:0]``        in     channel-store address, subcarrier bits [11:3]
``qr_data[511:0]``      in     QR word, section 3.4
``llr_valid``           out    LLR word offered
``llr_ready``           in     permission to send, from the top's gather credits
``llr_data[159:0]``     out    LLR word, format of the top's ``llr_data``
``cfg_clip[4:0]``       in     clip magnitude C, core copy of CTRL[12:8]
``sts_ready``           out    registered, 1 once every engine flip-flop is out of reset
``sts_vec_credit``      out    one-cycle pulse each time a vector buffer entry frees
``sts_qr_credit``       out    one-cycle pulse each time a QR word is written to the store
``sts_rd_idle``         out    1 when no accepted vector still waits for its store read
``scan_en``             in     scan shift enable
``scan_in[7:0]``        in     scan chain inputs
``scan_out[7:0]``       out    scan chain outputs
======================  =====  ================================================================

=============
2 Handshakes
=============

2.1 Streams
-----------

Every stream is valid/ready on ``clk``. A transfer takes place at a rising edge where valid and ready are both high. A source that has raised valid keeps it high, and its data unchanged, until the transfer, and it never waits for ready before raising valid. A sink may raise and lower ready at any time. Every valid and ready output of the top is driven from a flip-flop and never depends on a valid or ready of the same cycle.

The conditions that hold the top's input readies low are listed in the following table. ``rx_ready`` and ``ch_ready`` can rise only when none of their conditions holds.

=======================================================================  ============  ============
Condition                                                                ``rx_ready``  ``ch_ready``
=======================================================================  ============  ============
Core in reset, or its first configuration word not yet arrived           low           low
CTRL.run is 0 in the core's copy                                         low           low
Dispatch-order queue full, and the port and skid registers also full     low
Skid buffer full, its head waiting for an engine credit                  low
Estimate set requested or open (section 6.2)                             low
No set requested, or vectors still draining (section 6.2)                              low
QR unit busy, or the owning engine has no QR credit                                    low
``ch_ready`` high in the previous cycle                                                low
=======================================================================  ============  ============

The dispatch-order queue holds the vectors whose LLR words the gather has not taken, 64 at most. A full queue stops dispatch, and ``rx_ready`` falls once the port and skid registers are also full. At most 68 vectors whose LLR words have not left the ``llr`` port are accepted.

A column is registered at the port before it is checked, and the last row lets the port see its last mark before ``ch_ready`` can rise again. The ``ch`` port therefore takes at most one column every two cycles.

The ``llr`` port is described in section 2.3.

2.2 Engine credits
------------------

The engine's ports are true valid/ready, but the top never relies on a ready within a cycle. For each engine it keeps a vector credit count and a QR credit count, set to 2 (``ENG_VEC_DEPTH`` and ``ENG_QR_DEPTH``) by ``rst_n``. Sending a word takes one credit, and each ``sts_vec_credit`` or ``sts_qr_credit`` pulse that comes back through the spine returns one. A word is sent only when a credit is held. The top reads ``vec_ready`` and ``qr_ready`` only to count overruns, one for each word offered while the ready is low, and the word is then lost.

The engine sends an LLR word in each cycle where ``llr_valid`` and ``llr_ready`` are both high. The top raises ``llr_ready`` at an engine only while its gather buffer has room for every word that can still arrive through the spine registers, so no LLR word is dropped.

2.3 LLR port
------------

The ``llr`` port offers the LLR words in the order of section 6.1. ``llr_valid`` rises when the next word is in the port register, and ``llr_valid`` and ``llr_data`` then hold until ``llr_ready`` takes the word. ``llr_ready`` may stay low for any time. The engines then stop when their buffers fill, and ``rx_ready`` falls. No word is lost or repeated under any pattern of ``llr_ready``, outside a core reset, whose effect on words in flight is given in section 7.1.

The output stage holds two words, the port register and a skid register behind it. The port in the cycle after each case is given in the following table.

================================================================  ==========================================
Case                                                              Next cycle
================================================================  ==========================================
Word offered, ``llr_ready`` low                                   same word offered, ``llr_data`` unchanged
Word offered, ``llr_ready`` high                                  word taken, ``llr_valid`` low
``llr_valid`` low, a word in the skid register                    that word offered
``llr_valid`` low, skid register empty, a word from the gather    that word offered
``llr_valid`` low, no word held or arriving                       ``llr_valid`` low
================================================================  ==========================================

``llr_valid`` is therefore low for at least one cycle after every transfer, and the port takes at most one word every two cycles. The gather keeps one grant outstanding at a time and issues the next only when the granted word passes the middle of the spine, so words reach the output stage at least four cycles apart. The port rate therefore never limits the throughput, and the bench checks that spacing at the output stage.

Inside the top, ``llr_ready`` is sampled only by the flip-flop of ``llr_valid`` and by two flip-flops that record the transfer, one for the gather's credit and one for the LLRCNT counter. It reaches no clock gate, output or data select, so no port changes with ``llr_ready`` in the same cycle.

The latency from an engine's output register to the port is counted in rising edges, from the edge that loads the word into the engine's output register up to the first edge after which the word is offered. It is given in the following table for the two cases at the output stage. The limit of 5 cycles in the *Specification*, section 2, applies without contention, which is the first case. Every word finds the output stage empty while ``llr_ready`` is high in every cycle.

===================================================  =============================================================
Case when the word reaches the output stage          Latency
===================================================  =============================================================
Output stage empty                                   4 cycles
Output stage holds an earlier word                   the edge after the earlier word's transfer, 5 cycles or more
===================================================  =============================================================

================
3 Word Formats
================

Every field is listed from bit 0 upwards, and every bit of every input word is read. Samples are 12-bit two's complement integers, called the input integers below.

3.1 rx_data
-----------

The received-vector word (also the engine's ``vec_data``) is given in the following table.

=============  ======================  ==================
Bits           Field                   Format
=============  ======================  ==================
[11:0]         y\ :sub:`0` I           signed 12
[23:12]        y\ :sub:`0` Q           signed 12
[35:24]        y\ :sub:`1` I           signed 12
[47:36]        y\ :sub:`1` Q           signed 12
[59:48]        y\ :sub:`2` I           signed 12
[71:60]        y\ :sub:`2` Q           signed 12
[83:72]        y\ :sub:`3` I           signed 12
[95:84]        y\ :sub:`3` Q           signed 12
[107:96]       subcarrier s            unsigned 12
[111:108]      symbol in slot          unsigned 4
[115:112]      LLR scale shift         unsigned 4
=============  ======================  ==================

Antenna ``a`` has its I part at ``[24a +: 12]`` and its Q part at ``[24a+12 +: 12]``.

3.2 ch_data
-----------

The channel-column word is given in the following table. A column holds the channel from one transmit layer to the four receive antennas.

=============  ==========================================  ==================
Bits           Field                                       Format
=============  ==========================================  ==================
[95:0]         h\ :sub:`a`, I and Q, as in ``rx_data``     signed 12 each
[107:96]       subcarrier s                                unsigned 12
[109:108]      column (transmit layer)                     unsigned 2
[110]          first column of a set                       1 bit
[111]          last column of a set                        1 bit
=============  ==========================================  ==================

3.3 llr_data
------------

The LLR word, of the top and of the engine alike, is given in the following table.

=============  ==========================================  ==================
Bits           Field                                       Format
=============  ==========================================  ==================
[6n+5:6n]      LLR n, n = 0 to 23                          signed 6
[155:144]      subcarrier s, copied from the vector        unsigned 12
[159:156]      symbol in slot, copied from the vector      unsigned 4
=============  ==========================================  ==================

LLR ``n = 6l + b`` belongs to bit ``b`` of transmit layer ``l``. Bits 0 to 2 come from the I axis and bits 3 to 5 from the Q axis (section 4.5).

3.4 QR word
-----------

The QR word on ``qr_data`` is given in the following table. Index ``k`` is the sorted position and ``a`` the antenna, both 0 to 3. The engine stores it at ``qr_addr = s[11:3]``.

=====================  ==============================================  ==================
Bits                   Field                                           Format
=====================  ==============================================  ==================
[20(4k+a) +: 10]       q\ :sub:`k`\ [a] I                              signed 10, S1.8
[20(4k+a)+10 +: 10]    q\ :sub:`k`\ [a] Q                              signed 10, S1.8
[320+12k +: 12]        R\ :sub:`kk`                                    unsigned 12
[368+22p +: 11]        R\ :sub:`kj` I, pair index p                    signed 11
[368+22p+11 +: 11]     R\ :sub:`kj` Q, pair index p                    signed 11
[503:500]              scale exponent e\ :sub:`r`                      unsigned 4, 0 to 3
[504+2k +: 2]          perm[k], transmit layer at sorted position k    unsigned 2
=====================  ==============================================  ==================

The pair index ``p`` runs over (k, j) = (0,1), (0,2), (0,3), (1,2), (1,3), (2,3) as p = 0 to 5. The fields fill bits [319:0], [367:320], [499:368], [503:500] and [511:504] in that order.

3.5 Fixed-point formats
-----------------------

The formats of the QR word and of the rotated vector are given in the following table. R and z are integers at a scale of 2\ :sup:`e_r` input integers, so that the largest column norm fits in 10 bits.

=====================  ===========  ====================================================
Quantity               Width        Value represented
=====================  ===========  ====================================================
q\ :sub:`k`\ [a]       S1.8         field / 2\ :sup:`8`
R\ :sub:`kk`           U12          field x 2\ :sup:`e_r` input integers
R\ :sub:`kj`           S11 each     field x 2\ :sup:`e_r` input integers
z\ :sub:`k`            S14 each     field x 2\ :sup:`e_r` input integers
PD                     U20          squared distance in units of 2\ :sup:`2e_r+6`
=====================  ===========  ====================================================

===============
4 Arithmetic
===============

The model and the RTL must agree bit for bit. Every intermediate value is exact, unless it is rounded, saturated or clamped as written.

4.1 Notation
------------

The following operators are used.

.. math::

   \mathrm{round}_s(x) = \left\lfloor \frac{x + 2^{s-1}}{2^s} \right\rfloor \;(s \ge 1), \qquad \mathrm{round}_0(x) = x

   \mathrm{sat}_w(x) = \min\left(\max\left(x,\,-2^{w-1}\right),\,2^{w-1}-1\right)

   \mathrm{isqrt}(n) = \left\lfloor \sqrt{n} \right\rfloor

The right shift in round is arithmetic, so it rounds half up. bitlen(n) is the number of bits of n, with bitlen(0) = 0. For complex values, rounding and saturation apply to I and Q separately, and the products are

.. math::

   \bar{a}\,b = (a_I b_I + a_Q b_Q,\; a_I b_Q - a_Q b_I), \qquad a\,b = (a_I b_I - a_Q b_Q,\; a_I b_Q + a_Q b_I)

4.2 Sorted QR
-------------

The QR unit takes the four columns h\ :sub:`c` of a matrix (c is the column field) and computes the norms, the order and the exponent.

.. math::

   n_c = \sum_a \left( h_{c}[a]_I^2 + h_{c}[a]_Q^2 \right)

   r_{max} = \mathrm{isqrt}\left(\max_c n_c\right), \qquad e_r = \max\left(0,\; \mathrm{bitlen}(r_{max}) - 10\right)

The order ``perm`` sorts the columns by ascending n\ :sub:`c`, and equal norms by ascending column index, so perm[0] holds the smallest norm. Modified Gram-Schmidt then runs on v\ :sub:`k`\ [a] = 16 h\ :sub:`perm[k]`\ [a], for k = 0 to 3 in turn.

.. math::

   r = \mathrm{isqrt}\left(\sum_a |v_k[a]|^2\right), \qquad inv = \begin{cases} 0 & r = 0 \\ \lfloor 2^{30} / r \rfloor & r > 0 \end{cases}

   q_k[a] = \mathrm{round}_{22}(v_k[a] \cdot inv), \qquad R_{kk} = \mathrm{round}_{4+e_r}(r)

For every j from k + 1 to 3:

.. math::

   \rho = \sum_a \bar{q}_k[a]\, v_j[a], \qquad R_{kj} = \mathrm{sat}_{11}\left(\mathrm{round}_{12+e_r}(\rho)\right)

   v_j[a] \leftarrow v_j[a] - \mathrm{round}_{16}\left(q_k[a]\, \rho\right)

Later columns use the updated v\ :sub:`j`, and the update uses the unsaturated rho. A zero column gives q of zero and R\ :sub:`kk` of zero.

4.3 Rotation and real-valued model
----------------------------------

The engine rotates the received vector y and splits the result into eight real layers.

.. math::

   z_k = \mathrm{sat}_{14}\left(\mathrm{round}_{8+e_r}\left(\sum_a \bar{q}_k[a]\, y[a]\right)\right)

   zr[2k] = z_{k,I}, \qquad zr[2k+1] = z_{k,Q}

The real matrix Rr is upper triangular. Its diagonal is Rr[2k][2k] = Rr[2k+1][2k+1] = R\ :sub:`kk`, and Rr[2k][2k+1] = 0. For k < j and r = R\ :sub:`kj`:

.. math::

   Rr[2k][2j] = r_I, \qquad Rr[2k][2j+1] = -r_Q, \qquad Rr[2k+1][2j] = r_Q, \qquad Rr[2k+1][2j+1] = r_I

4.4 K-best search
-----------------

Each real layer carries a symbol index m from 0 to 7, which stands for the level s = 2m - 7. The search runs over layers i = 7 down to 0. Layer 7 starts from one root parent with PD 0 and rank 0. Every valid parent p is expanded into eight children, one for each m.

.. math::

   b = zr[i] - \sum_{j=i+1}^{7} Rr[i][j]\, s_j(p), \qquad d = b - Rr[i][i]\,(2m - 7)

   inc = \left\lfloor \frac{\mathrm{clamp}(d,\,-4095,\,4095)^2}{64} \right\rfloor, \qquad PD = \min\left(PD(p) + inc,\; 2^{20} - 1\right)

The key of a child is (PD, rank of its parent, m), compared in that order, ascending. The K children with the smallest keys survive in key order, and a survivor's position in that order is its rank in the next layer. When fewer than K children exist (layer 7 with K above 8), the remaining entries are invalid and have no children. Each survivor carries m\ :sub:`7` to m\ :sub:`0` (3 bits each) and its PD (20 bits).

4.5 LLR formation
-----------------

LLRs are formed from the valid survivors of layer 0. For sorted position k, the transmit layer is l = perm[k], and the symbol indices are m\ :sub:`I` = m\ :sub:`2k` and m\ :sub:`Q` = m\ :sub:`2k+1`. The bits of each axis are gray(m) = m xor (m >> 1), as in the following table.

======  =======  ===================
m       Level    gray(m), bit 2..0
======  =======  ===================
0       -7       000
1       -5       001
2       -3       011
3       -1       010
4       +1       110
5       +3       111
6       +5       101
7       +7       100
======  =======  ===================

Bit b of layer l is bit b of gray(m\ :sub:`I`) for b = 0 to 2 and bit b - 3 of gray(m\ :sub:`Q`) for b = 3 to 5, and it gives LLR n = 6l + b. M\ :sub:`0` is the smallest PD among the survivors whose bit is 0, and M\ :sub:`1` likewise for 1. With C the clip magnitude and t the vector's LLR scale shift:

.. math::

   LLR = \begin{cases} \mathrm{clamp}\left(\left\lfloor \dfrac{(M_1 - M_0)\, 2^{2 e_r}}{2^t} \right\rfloor,\, -C,\, C\right) & \text{both exist} \\ +C & \text{only } M_0 \text{ exists} \\ -C & \text{only } M_1 \text{ exists} \end{cases}

A positive LLR means that bit 0 is more likely. C is the core's copy of CTRL[12:8] when the word is formed, so with C = 0 every LLR is 0. A CTRL write reaches the core within the bound of section 7.4, and a vector in flight at that time may use either value. Clip changes are therefore made while no vector is in flight.

==============
5 Registers
==============

5.1 AHB-Lite slave
------------------

The register file is an AHB-Lite slave with 32-bit registers. A transfer is taken in its address phase when ``hsel``, ``hready`` and ``htrans[1]`` are high. SEQ is handled like NONSEQ. IDLE and BUSY transfers, and cycles without ``hsel``, get a zero-wait OKAY and have no effect.

The responses are given in the following table. An ERROR response takes two cycles, ``hreadyout`` low with ``hresp`` high in the first and both high in the second.

==========================================================  ==========  ============  ==========
Transfer                                                    Response    Wait states   Effect
==========================================================  ==========  ============  ==========
Word access to one of the eight addresses of section 5.2    OKAY        0             yes
Write to a read-only register                               OKAY        0             none
``hsize`` other than 2                                      ERROR       1             none
Any other address, ``haddr[1:0]`` not 0 included            ERROR       1             none
First transfer after ``hresetn`` (section 7.2)              as above    up to 4       as above
==========================================================  ==========  ============  ==========

Write data is taken in the data phase, and the register holds the new value from the following cycle. A read in the data phase that follows a write to the same register returns the new value. Unused bits read 0 and ignore writes, and ``hrdata`` is 0 in an ERROR response. ``hresp`` is low in every other cycle.

5.2 Register map
----------------

The registers are listed in the following table. The reset values are those after ``hresetn``.

===========  ============  ========  ===============  ================================================
Address      Name          Access    Reset value      Content
===========  ============  ========  ===============  ================================================
0x000        ID            RO        0x4B42_4401      identification
0x004        CTRL          RW        0x0000_1F01      run and clip magnitude
0x008        STATUS        RO        0x0000_0000      core state, from the status word
0x00C        ERRCNT        RO        0x0000_0000      error counters, from the status word
0x010        VECCNT        RO        0x0000_0000      vectors accepted at ``rx``, from the status word
0x014        LLRCNT        RO        0x0000_0000      LLR words sent at ``llr``, from the status word
0x018        MATCNT        RO        0x0000_0000      QR words sent to engines, from the status word
0x01C        SCRATCH       RW        0x0000_0000      no function
===========  ============  ========  ===============  ================================================

5.3 Fields
----------

The fields are given in the following table. Unlisted bits read 0.

===========  =========  ==============  ===============================================================
Register     Bits       Field           Meaning
===========  =========  ==============  ===============================================================
ID           [31:0]     identification  0x4B42_4401
CTRL         [0]        run             1 lets ``rx_ready`` and ``ch_ready`` rise, 0 holds both low
CTRL         [12:8]     clip            clip magnitude C, 0 to 31
STATUS       [0]        core ready      the top's port stages are out of reset
STATUS       [1]        set open        an estimate set is open (section 6.2)
STATUS       [15:8]     engine ready    bit e is ``sts_ready`` of engine e
ERRCNT       [7:0]      mark            missing or extra first marks
ERRCNT       [15:8]     column order    beats out of column or subcarrier order
ERRCNT       [23:16]    partial         partial matrices dropped at a last mark
ERRCNT       [31:24]    overrun         words offered to an engine while not ready
VECCNT       [31:0]     vectors         vectors accepted at ``rx``
LLRCNT       [31:0]     LLR words       LLR words transferred at ``llr``
MATCNT       [31:0]     matrices        QR words sent to the engines
SCRATCH      [31:0]     scratch         read back as written
===========  =========  ==============  ===============================================================

The error counters stop at 255, and the other counters wrap at 2\ :sup:`32`. All counters are core state, cleared by ``rst_n`` and not by ``hresetn``. VECCNT, LLRCNT and MATCNT count two ``clk`` cycles after the ``rx`` transfer, the ``llr`` transfer and the QR word's send. While every engine holds QR credit, a matrix's QR word is sent at most 210 cycles after its fourth beat, and a set closes at most 230 cycles after its last beat (the design gives 201 to 209 and 225 to 228 cycles). The registers from STATUS to MATCNT show the last status word received from the core, so they lag the core by at most the bound of section 7.4.

=============
6 Ordering
=============

6.1 Vectors and LLR words
-------------------------

A vector goes to engine s[2:0]. Vectors are dispatched in the order in which they were accepted, and the dispatch-order queue records the engine of each. The gather takes LLR words strictly in that order, so LLR words leave in the order in which their vectors transferred at ``rx``. A vector whose engine has no credit holds back every vector behind it. Two vectors for one subcarrier are both detected, each with the word in force when it transferred.

6.2 Estimate sets and vectors
-----------------------------

A matrix is four consecutive beats with columns 0, 1, 2 and 3 in that order and one subcarrier. A set runs from a beat marked first to a beat marked last. Sets and vectors are ordered by the order of their transfers at the ports, and the steps are listed in the following table, with cycle n the first cycle in which ``ch_valid`` is high between sets.

======  ============================================================================================
Step    Behaviour
======  ============================================================================================
1       Between sets ``ch_ready`` is low.
2       ``rx_ready`` is low from cycle n + 3 at the latest and stays low until step 5.
3       Once ``rx_ready`` is low, the ``rx`` stages and the vector spine are empty and every
        engine's ``sts_rd_idle`` is high, ``ch_ready`` may rise and columns are accepted.
4       The column marked last is accepted, and ``ch_ready`` falls.
5       Once every QR word of the set is written (all QR credits returned), the set closes and
        ``rx_ready`` may rise.
======  ============================================================================================

A vector that transfers before the set's first column, which includes any vector in cycles n to n + 2, is detected with the words in force before the set. A vector that transfers after the set closes is detected with the set's words. No vector transfers while a set is requested or open. STATUS[1] is high from the set's first accepted column until it closes.

A set is requested from cycle n until its first column transfers, and a requested set is taken before further vectors. If ``ch_valid`` is high when a set closes, ``rx_ready`` stays low and the next set starts. A ``ch_valid`` that falls before its beat transfers breaks the rules of section 2.1, and the top keeps the request, with ``rx_ready`` low, until a beat arrives. CTRL.run of 0 holds both readies low inside a set too, and the set then stays open.

Matrices are written in the order of their beats. A subcarrier that appears twice keeps the later word.

6.3 Channel store in an engine
------------------------------

A vector reads its channel word exactly once, when it enters the prefetch stage, and the search never reads it again. A QR word is written to one bank of four macros in one cycle, so a read returns either the whole old word or the whole new word. When a QR write and a vector's read are due in the same cycle, the write is done first and the read returns the new word. At the top this cannot affect a result, because a set starts only when no accepted vector still waits for its read. Two QR words for one address are written in the order they arrive, and the later one stays.

6.4 Malformed estimate sets
---------------------------

Each accepted beat is checked for its marks first, then for its column and subcarrier, which must be those of column 0 of the matrix, and then for a complete matrix and a last mark. The expected column is 0 at the start of a set and after a matrix has been completed or dropped. The outcomes are listed in the following table.

====================================  ==============================================================  ==============
Case                                  Outcome                                                         Counter
====================================  ==============================================================  ==============
Column or subcarrier out of order     the partial matrix is dropped, and the beat starts a new        column order
                                      matrix if its column is 0, else it is dropped too
Set opened without a first mark       the set is opened as if the beat were marked                    mark
First mark inside an open set         the mark is ignored                                             mark
Last mark inside a matrix             the set closes and the partial matrix, this beat included, is   partial
                                      dropped
No last mark                          the set stays open with ``rx_ready`` low until a last mark      none
                                      arrives or ``rst_n`` is asserted
``rst_n`` inside a set                the set is abandoned, words already written stay, and beats     cleared
                                      after the reset open a new set
====================================  ==============================================================  ==============

One beat can count in more than one counter. A last-marked beat out of column order counts a column-order error and a partial matrix, and a beat after a core reset that carries no first mark and no column 0 counts a mark error and a column-order error.

When ``rst_n`` falls inside a set, a matrix whose fourth beat transferred at least 213 ``clk`` cycles before the fall is written, while every engine holds QR credit, and a later one may or may not be written.

6.5 Never-written subcarriers
-----------------------------

No reset clears the channel store, so a word written before a reset is still used after it. A vector for a subcarrier whose word has not been written since power-up still gets its LLR word in order, with the subcarrier and symbol fields of the vector. Its 24 LLRs are undefined, and the bench does not check them.

==========
7 Resets
==========

The minimum reset lengths are given in the *Specification*, section 4.2. Both resets are asserted asynchronously at the ports. ``rst_n`` reaches the core logic three or four ``clk`` edges after it falls, because the first stage after the synchronizer can resolve one cycle late. ``hresetn`` clears the AHB address-phase and response registers at the first ``hclk`` edge where it is low, and the rest of the fabric domain three or four edges later.

7.1 Transfers when a reset is asserted
--------------------------------------

The ports behave as usual until their domain's logic is in reset. The outcome of a transfer in the cycle where a reset is asserted, and in the cycles until the ready or valid falls, is given in the following table for each port.

=======================  ================  ======================================================================
Port                     Reset             Outcome
=======================  ================  ======================================================================
``rx``                   ``rst_n``         completes at the port and is lost, with no LLR word
``ch``                   ``rst_n``         completes at the port and is lost, and the open set is abandoned
``llr``                  ``rst_n``         completes and delivers a correct word for a vector accepted earlier
AHB-Lite                 ``hresetn``       lost, so a write leaves no effect and read data is undefined
``rx``, ``ch``, ``llr``  ``hresetn``       not affected
AHB-Lite                 ``rst_n``         not affected
=======================  ================  ======================================================================

While the core is in reset, ``rx_ready``, ``ch_ready`` and ``llr_valid`` are low, and every vector accepted before the reset whose LLR word has not left is lost. They are low after the fourth ``clk`` edge after ``rst_n`` falls, or the fifth when the first stage resolves late, so a transfer can complete at any edge up to then. From the first ``hclk`` edge where ``hresetn`` is low until it rises, ``hreadyout`` is high and ``hresp`` is low, and no transfer is taken.

7.2 First transfer after each reset
-----------------------------------

After ``rst_n`` rises, the core's readies stay low until every engine is out of reset and the first configuration word has arrived. That word is loaded after the core's release (section 7.4), so a CTRL write made during the reset is taken. ``rx_ready`` then rises if CTRL.run is 1 and no set is requested. With ``hresetn`` high and CTRL.run at 1, ``rx_ready`` rises at most 26 ``clk`` cycles after ``rst_n`` rises. The bench measures 18 to 21 cycles, and each of the three synchronizers on the way (the core reset, the acknowledge and the request) can add one cycle of its own clock when it resolves late. A transfer in the first cycle where a ready is high is accepted and processed like any other. If ``ch_valid`` is already high, the set is taken first (section 6.2). ``llr_valid`` rises only for vectors accepted after the reset.

After ``hresetn`` rises, an address phase in the first cycle is captured. Its data phase is extended with ``hreadyout`` low by up to four cycles, until the register file is out of reset, and the transfer then completes as section 5.1 states. A read returns the reset value of section 5.2, and a write replaces it.

7.3 Reset of one domain alone
-----------------------------

What each side sees during and after a reset of one domain alone is given in the following table.

================  ==============================================================  ==============================================================
Reset             Core side (``rx``, ``ch``, ``llr``)                             Fabric side (AHB-Lite)
================  ==============================================================  ==============================================================
``rst_n``         ports idle as in section 7.1, open set abandoned, counters      accesses complete with zero wait states, CTRL and SCRATCH keep
                  cleared, configuration taken again after the reset              their values, STATUS to MATCNT hold the values from before
                                                                                  the reset until refreshed
``hresetn``       traffic goes on without loss, and the core keeps its            registers take their reset values, STATUS to MATCNT read 0
                  configuration until the reset values (run 1, clip 31) arrive    until refreshed
================  ==============================================================  ==============================================================

During a core reset STATUS therefore still shows core ready as 1. The refreshed status word shows core ready as 0 until the port stages are out of reset, and then 1. After a fabric reset alone, a core that had been stopped with run at 0 starts again, because the reset value of run is 1.

7.4 Copies across the crossing
------------------------------

The configuration and status copies are refreshed by the free-running crossing. The bounds are listed in the following table. They hold at the nominal clock frequencies and after resets of at least the minimum length. A change in the core is the update of a status field, which for the counters comes two ``clk`` cycles after its event at the ports (section 5.3).

=================================================================  ==============
Event                                                              Bound
=================================================================  ==============
CTRL write data phase to the core's copy                           30 ns
Change in the core to the registers STATUS to MATCNT               30 ns
Rising edge of either reset to both copies refreshed               40 ns
=================================================================  ==============

A reset of one domain alone never leaves a corrupted word in the other, because the sender's held word is never reset. A crossing transfer cut by a reset is either completed with the whole word or not taken at all. A receiver holds its acknowledge high while it is in reset, so the first word that it takes after the release was loaded by the sender after the release, and no copy taken after a reset predates it.

7.5 Engine reset
----------------

The engine's ``rst_n`` is synchronous and takes effect at the first edge where it is low. From the next cycle ``vec_ready``, ``qr_ready``, ``llr_valid``, ``sts_vec_credit`` and ``sts_qr_credit`` are low, ``sts_rd_idle`` is high and ``sts_ready`` is low. ``sts_ready`` rises once every engine flip-flop is out of reset, and the vector and QR buffers are then empty, so the top's credits start again at 2.
