.PHONY: model

model:
	model/run.sh
