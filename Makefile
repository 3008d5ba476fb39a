# odc

.DEFAULT_GOAL := flow

include tools/tools.mk
include flow/flow.mk
