# Salal-QEC decoder block

.DEFAULT_GOAL := place

include tools/tools.mk
include flow/flow.mk
include checks.mk
