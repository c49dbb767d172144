# Fast grade

# Both levels at 0.870 ns on the kit update's derived views, built in a folder
# of their own by the same rules as release 1.0. Any target of the partition
# or slice flow runs for the fast grade with the prefix fast-, for example
# make fast-partition-place or make fast-slice.
FAST_BUILD := $(abspath $(BUILD))/fast
fast_make = env -u PARTITION_SDC -u PARTITION_BUILD $(MAKE) --no-print-directory BUILD=$(FAST_BUILD) GRADE=fast \
	KIT_VIEWS=$(KIT_UPDATE_VIEWS) TOP_BUILD=$(abspath $(BUILD))

fast-%: $(KIT_UPDATE_STAMP) FORCE
	@$(fast_make) $*
