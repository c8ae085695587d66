Clock gates on the root net and macros as branches
==================================================

With the macros moved onto tracks the placement changed, and the balanced tree of the record on the
first H-tree arrived at 319 to 378 ps after the tree and 325 to 391 ps at global routing, over the
380 ps limit.

Cause
-----

Every branch was delayed to the latest one, and the latest branch was always a gated one: the gates
took their clock from a branch net, one level below the root, and their trees need four or five
levels to span a correlator tile, against one or two below a tap. A second cause was the macros: their
buffers hung on the tap nets of the small taps, and arrived up to 30 ps after the registers.

Fix
---

Each clock gate now stands beside the branch point nearest its registers and takes its clock from the
root's net, in place of a branch buffer. Each macro buffer is fed from the branch net of its nearest
tap and balanced like a tap, with a chain of delay cells in front. The balancing inserts a further
delay cell only while the branch is more than half a stage early, with the stage measured, which ended
an overshoot of 41 ps on one gate.

=====================  =============  ==============  ===============
figure (slow corner)   gates on       gates at root   macros balanced
                       branch nets
=====================  =============  ==============  ===============
insertion after CTS    319 to 378 ps  273 to 318 ps   267 to 296 ps
skew after CTS         58.5 ps        45.6 ps         28.8 ps
at global routing      325 to 391 ps  272 to 325 ps   268 to 301 ps
delay cells            80             32              114
hold buffers at CTS    not read       4,012           3,255
=====================  =============  ==============  ===============
