Pixel output
============

``pixel_output`` takes the tile beats of ``deblocking_filter`` and sends them on the pixel stream. A beat enters a two-entry queue and moves on into the port register, which drives ``pix_tdata``, ``pix_tvalid``, ``pix_tlast`` and ``pix_tuser``. ``tile_last`` becomes ``pix_tlast`` and ``tile_first`` becomes ``pix_tuser``. With ``pix_tready`` high the stream carries one beat a cycle, two cycles after the beat was offered.

==============  =====  ===============================================================
port            dir    function
==============  =====  ===============================================================
tile_valid      in     a tile beat is offered
tile_ready      out    the queue has room, so the beat is taken in this cycle
tile_data       in     beat data
tile_last       in     last beat of a tile
tile_first      in     first beat of a picture
out_empty       out    the queue and the port register hold no beat
pix_*           both   the pixel stream of the interface document
==============  =====  ===============================================================

While ``pix_tready`` is low the port register keeps its beat unchanged, the queue fills and ``tile_ready`` falls once both entries are taken. The sequencer uses ``out_empty`` to see that the last beat of a picture has left the block.

Note that ``pix_tready`` reaches the enables of the port register and the queue in the same cycle instead of passing through a register first. The port register must advance exactly in the cycle of a transfer, and a registered ``pix_tready`` would send a beat twice whenever the receiver stays ready. The path from the port is a few gates deep, which fits the 60% of the period that the port budget leaves inside the block.

The unit has no ``scan_en`` input, so its registers use plain enables and no clock gates.

Clock gates (release 1.2)
-------------------------

The output queue and ``pix_tdata`` load on the handshake with ``pix_tready``, an input port. A gate's enable must not depend on an input port in the same cycle, because the gate's clock leads its registers and the port's budget would then be shorter than the port report shows, so both keep their multiplexer enables.
