# ECO 1 of release 1.2: the error record holds an uncorrectable word until a clear
# (doc/interface.rst, Register ring). Included by the Makefile with ECO=eco1.

# release 1.1's routed database, as run signoff-18 built it
BASE_BUILD = build/iecc
BASE_SHA256 = ca225d937616d037b43e5cf8061fd9329e5e97332c18d77718055dcbcd2c3cf0
ECO_PATCHES = eco/eco1/rtl.patch eco/eco1/tb.patch eco/eco1/units.patch
include eco/function.mk
