Metal-only changes
==================

A logic change to a taped-out database is made in metal with the spare cells
that the floorplan stage places in clusters over the core. ``make metal-eco``
applies the edit list ``TPS_ECO_EDITS`` to ``10_eco`` in ``TPS_BUILD`` and
writes ``11_metal`` and its GDS to ``TPS_ECO_BUILD``. No cell is added, removed,
resized or moved, and only the nets that the edits touch are routed again.

An edit list has one edit a line, applied in order, and ``#`` starts a comment.

=====================  =======================================================
edit                   effect
=====================  =======================================================
``spare L F``          label L stands for a free spare of function F
``net N``              a new net N
``disconnect I/P``     pin P of instance I leaves its net
``connect I/P T``      pin P joins T, a net or the net on another pin ``I/P``
=====================  =======================================================

The functions are those of the spare cell mix (``inv``, ``nand2``, ``nor2``,
``ao21``, ``ao22``, ``oa21``, ``oa22``, ``buf2``, ``buf4``, ``flop`` and
``flop_reset``). A spare is free while every input is on its cluster's tie net
and its output is open, and each label takes the free spare nearest the
centroid of the cells that it is connected to. A label is used as an instance
name in pins (``fix/Y``). An open output given as T gets a new net named after
the label and pin (``fix_Y``). A spare input leaves its tie net when it is
connected, and the inputs that no edit names stay tied. Any other pin must be
disconnected before it is connected again.

Cells are named as in the netlist (``u_tap.dr_shift[28]$_DFFE_PN0P_/D``). The
numbered nets of synthesis change from one build to the next, so an edit
should reach them through a pin. The stage stops on an unknown pin, net or
function, when no free spare is left, and on any routing violation.

A hold repair puts a free buffer in front of a register's D pin::

    spare hold_tret_85 buf4
    connect hold_tret_85/A u_writeback.return_data[85]$_DFF_P_/D
    disconnect u_writeback.return_data[85]$_DFF_P_/D
    connect u_writeback.return_data[85]$_DFF_P_/D hold_tret_85/Y

The rerouting of a metal change can move the reference edge of the port
budgets by a few picoseconds, and every input moves with it. The inputs
from the texture unit have the least hold slack at FF, so the IDCODE
version 2 list buffers each of them that has less than 5.4 ps on the
release.
