# ==========================================================================
# spare_cells.txt  Cell types of one spare cluster
# ==========================================================================

INVx1
INVx2
BUFx2
BUFx4
NAND2x1
NAND2x2
NAND3x1
NAND3x2
NOR2x1
NOR2x2
NOR3x1
NOR3x2
AND2x2
AND2x4
OR2x2
OR2x4
AOI21x1
OAI21x1
AOI22x1
OAI22x1
XOR2x1
XOR2x2
XNOR2x1
XNOR2x2
SDFHx1
