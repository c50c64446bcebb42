Majorca-SPE unit interfaces
===========================

The units of ``majorca_spe`` meet at the signals below. Every unit in the core
domain has ``clk``, an active-high synchronous reset ``rst`` from
``spe_reset_sync``, and ``scan_en`` where it has clock gates. Types come from
``spe_pkg`` (``blk_t``, ``cand_t``). A channel named ``x`` has ``x_valid``,
``x_ready`` and its payload, with a transfer at an edge where both are high.
A pulse is high for one cycle per event.

Boundary vectors are indexed by position: entry ``p < W`` is the top row and
entry ``W + y`` the left column. Entries at and above ``P = W + H`` are zero.

Intake and fetch
----------------

==========================  ========  ==========  ================================================
signal                      from      to          meaning
==========================  ========  ==========  ================================================
``pred_head_valid``         fetch     intake      a first prediction beat waits at the port head
``pred_head_tag[3:0]``      fetch     intake      its tag
``pred_drop``               intake    fetch       pulse: drop the prediction block at the head
``fetch_push``              intake    fetch       pulse: the waiting block is paired with the head
``fetch_blk`` (blk_t)       intake    fetch       its descriptor, with ``fetch_push``
``fetch_ready``             fetch     intake      the fetch can take a push this cycle
==========================  ========  ==========  ================================================

The fetch consumes the paired block's prediction beats itself. It ends the
``nbr_ready`` hold of a prediction block on ``pred_drop`` or when its fetch is
done.

Coefficient banks
-----------------

``spe_coef_bank`` holds both ``spe_sram_64x256`` banks.

==========================  ========  ==========  ================================================
signal                      from      to          meaning
==========================  ========  ==========  ================================================
``bank_we``                 intake    bank        write a word
``bank_wsel``               intake    bank        bank written
``bank_waddr[5:0]``         intake    bank        word address
``bank_wdata[255:0]``       intake    bank        16 coefficients
``bank_re``                 mac       bank        read a word
``bank_rsel``               mac       bank        bank read
``bank_raddr[5:0]``         mac       bank        word address
``bank_rdata[255:0]``       bank      mac         data, the cycle after ``bank_re``
``bank_release``            mac       intake      pulse: bank ``bank_release_sel`` is free
``bank_release_sel``        mac       intake      the bank released
==========================  ========  ==========  ================================================

The intake never writes the bank that the MAC array reads. The bank asserts it.

Blocks to the MAC array and the template generator
--------------------------------------------------

The intake sends each block's descriptor and candidates on two channels once
the block is paired and its last beat is written: ``mac_in`` to the MAC array and ``tg_in`` to
the template generator, each with payload ``blk`` (blk_t) and ``cand``
(cand_t).

==========================  ========  ==========  ================================================
signal                      from      to          meaning
==========================  ========  ==========  ================================================
``mac_out`` channel         mac       walk        ``blk``, ``cand``, ``r[63:0]`` (RES_W, signed)
``bnd`` channel             fetch     walk        ``tag``, ``d[63:0]`` (DIFF_W, signed), ``avail[63:0]``
``tmpl_done``               tmplgen   walk        pulse: all template words of the next block are written
``read_done``               walk      tmplgen     pulse: the walk has issued its last read of a block
``read_done_half``          walk      tmplgen     the half that block used
==========================  ========  ==========  ================================================

Admission
---------

The intake bounds the start of a block from these signals of the units ahead.

==========================  ========  ==========  ================================================
signal                      from      to          meaning
==========================  ========  ==========  ================================================
``walk_start``              walk      intake      pulse: the walk of the next paired block starts
``reads_left[7:0]``         walk      intake      reads of the current walk still to issue
``mac_hold``                mac       intake      the MAC array waits for the walk to take its residual
``tmpl_begin``              tmplgen   intake      pulse: the generator starts its current block
==========================  ========  ==========  ================================================

Template store
--------------

``spe_template_store`` holds the four ``spe_sram_64x256`` macros of the store.

==========================  ========  ==========  ================================================
signal                      from      to          meaning
==========================  ========  ==========  ================================================
``tw_valid``                tmplgen   store,walk  write, from a register, one cycle a word
``tw_ready``                store     tmplgen     always high, a write is never refused
``tw_addr[5:0]``            tmplgen   store       ``32*half + k``
``tw_data[1023:0]``         tmplgen   store       lanes 0 to 63, 16 bits each
``tr_en``                   walk      store       read, never in a cycle with ``tw_valid``
``tr_addr[5:0]``            walk      store       word address
``tr_data[1023:0]``         store     walk        data, the cycle after ``tr_en``
==========================  ========  ==========  ================================================

Results and registers
---------------------

==========================  ==========  ==========  ================================================
signal                      from        to          meaning
==========================  ==========  ==========  ================================================
``res`` channel             walk        signout     ``word[31:0]``, the sign word
``evt_block``               signout     registers   pulse: a sign word left the engine
``evt_drop``                intake      registers   pulse: a block dropped by tag
``evt_error[3:0]``          several     registers   events: illegal header and early end of a
                                                    paired block, 0 to 2, at its pairing or later
                                                    (1:0), fetch early end (2), north illegal
                                                    component (3)
``admit_limit[9:0]``        registers   intake      ``ADMIT_LIMIT``
==========================  ==========  ==========  ================================================
