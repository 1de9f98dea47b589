# RELEASE 2.0 STAGES
# Included at the end of the derivative tree's Makefile. The spares and the
# GDS, streamed through a temporary file of its own, come from the shared
# stage file.
SPARE_LEVELS := $(LEVELS)
GDS_SCRIPT := l4/stream_gds.sh
include l4/spare_stages.mk
