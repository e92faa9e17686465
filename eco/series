# Patches of the engineering change of release 1.1, applied in this order
rtl.patch
tb.patch
