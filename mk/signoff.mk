# Release sign-off: every result rebuilt from the committed files, then the sign-off command and
# the project's own checks. Runs outside CI; its failures are the next work.

.PHONY: signoff

# --record renews runs/signoff.csv, which the record check compares each run with
SIGNOFF_OPTIONS ?=

signoff:
	rm -rf $(BUILD)/flow $(BUILD)/route $(BUILD)/views
	$(MAKE) place route gds final views frozen-start
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/andong_uhc || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status
