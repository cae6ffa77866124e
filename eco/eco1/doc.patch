--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -233,7 +233,7 @@
 instructions are illegal unless SEW is 32 or 64, and their W, N and WR classes
 unless SEW is 32. In the tables below a funct6 is given in hexadecimal, each
 entry lists the forms in which it is legal, and every funct6 or form not
-listed is illegal.
+listed is illegal. Bit 25 of the encoding is vm.
 
 OPIVV, OPIVX and OPIVI (V, X and I forms):
 
@@ -269,12 +269,13 @@
    00 to 07                V       R
    08 to 0B                V X     V
    0E, 0F                  X       V
-   10                      V       O when the vs1 field is ``00000``, ``10000`` or ``10001``
-   10                      X       O when the vs2 field is ``00000``
+   10                      V       O when the vs1 field is ``10000`` or ``10001``, or ``00000``
+                                   with vm set
+   10                      X       O when the vs2 field is ``00000`` and vm is set
    12                      V       E8 for vs1 ``00010``/``00011``, E4 for ``00100``/``00101``,
                                    E2 for ``00110``/``00111``
    14                      V       O for vs1 ``00001``, ``00010``, ``00011``; V for ``10000``, ``10001``
-   17                      V       V
+   17                      V       V when vm is set
    18 to 1F                V       O
    20 to 27                V X     V
    29, 2B, 2D, 2F          V X     V
@@ -293,8 +294,8 @@
    00, 02, 04, 06, 08 to 0A        V F     V
    01, 03, 05, 07                  V       R
    0E, 0F                          F       V
-   10                              V       O when the vs1 field is ``00000``
-   10                              F       O when the vs2 field is ``00000``
+   10                              V       O when the vs1 field is ``00000`` and vm is set
+   10                              F       O when the vs2 field is ``00000`` and vm is set
    12                              V       V for vs1 ``00000`` to ``00011``, ``00110``, ``00111``;
                                            W for ``01000`` to ``01100``, ``01110``, ``01111``;
                                            N for ``10000`` to ``10111``
@@ -316,10 +317,8 @@
 outside the two vector opcode groups, is illegal. An illegal instruction makes
 exactly one micro-op with the illegal flag set and allocates no version, so
 the exception reaches the reorder buffer through the lanes in program order.
-Register-group alignment and overlap are not checked by the block. Bit 25
-(vm) is not checked either, so the vm=0 encodings that RVV 1.0 reserves for
-``vmv.x.s``, ``vmv.s.x``, ``vfmv.f.s`` and ``vfmv.s.f`` decode as their vm=1
-forms.
+Register-group alignment and overlap are not checked by the block, and vm is
+checked only where the tables of section 4.3 require it set.
 
 5 Configuration versions
 ========================
