# Prints a variable of a design configuration: make -f flow/print.mk CONFIG=FILE NAME
include $(CONFIG)
$(MAKECMDGOALS):
	@echo $($@)
