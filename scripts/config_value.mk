# Prints one variable of a level's flow configuration, as the flow sees it.
include $(CONFIG)

.PHONY: value
value:
	@echo '$($(NAME))'
