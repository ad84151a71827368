# Rules of a derivative configuration, which runs the base's stages in a make
# of its own with its block folder, settings, constraints and build folder.
# The first argument is the targets' prefix, the second the prefix of its
# make variables: NAME (the configuration), NAME_BUILD, NAME_SIGNOFF_OUT and
# NAME_SETTINGS.
#   PREFIX-STAGE            the base's STAGE target on the derivative
#   PREFIX-signoff          the whole sign-off run and the project checks
#   PREFIX-project-checks   the project checks on sign-off's parasitics
#   PREFIX-release          the release bars, in a run of their own after the
#                           recorded one
DERIVATIVE_STAGES := synth floorplan place early cts global_route route repair antenna closure final gds

define derivative_rules
.PHONY: $(addprefix $(1)-,$(DERIVATIVE_STAGES)) $(1)-signoff $(1)-project-checks $(1)-release
$(addprefix $(1)-,$(DERIVATIVE_STAGES)):
	$$(MAKE) $$(patsubst $(1)-%,%,$$@) $$($(2)_SETTINGS)

$(1)-signoff:
	$$(MAKE) signoff-base $$($(2)_SETTINGS)

$(1)-project-checks:
	$$(MAKE) -k project-checks $$($(2)_SETTINGS) SIGNOFF_SPEF=$$($(2)_SIGNOFF_OUT)/parasitics

$(1)-release:
	mkdir -p $$($(2)_BUILD)/logs
	signoff run signoff/$$($(2)).toml --release --out build/signoff-$(1)-release \
		> $$($(2)_BUILD)/logs/release.log 2>&1; \
		status=$$$$?; tail -n 1 $$($(2)_BUILD)/logs/release.log; exit $$$$status
endef
