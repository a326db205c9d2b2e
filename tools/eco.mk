# Command line of the layout tool for the ECOs in eco/, which run scripts on a finished database outside the
# stages of flow/flow.mk: $(1) script, $(2) log and record, without suffix
layout_script = laypnr -threads 8 --run-record $(2).run.json --no-guess -exit $(1) > $(2).log 2>&1
