# a metal-only trial: revision bit 1 flips through the spare buffer nearest its reader
ECO_LAYOUT_VARS = REVISION_BIT=1 REVISION_TIES='u_regs.u_revision.*' REVISION_SPARE_KIND=buf \
	REVISION_SPARE_INPUT=A REVISION_SPARE_OUTPUT=Y
