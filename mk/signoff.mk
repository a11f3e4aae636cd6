# Release sign-off: every result rebuilt from the committed files, then the sign-off command and
# the project's own checks. Runs outside CI; its failures are the next work.

.PHONY: signoff

signoff:
	rm -rf $(BUILD)/flow $(BUILD)/route $(BUILD)/views
	$(MAKE) place route gds final views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/andong_uhc || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status
