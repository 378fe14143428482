# Murphi models of the link protocol and the path pipeline, run by make model outside CI

MODEL_RUN := sh models/run_model.sh
model_default_goal := $(.DEFAULT_GOAL)

.PHONY: model
model:
	$(MODEL_RUN) link link pass
	$(MODEL_RUN) link link_progress pass CHECK_PROGRESS=true
	$(MODEL_RUN) path path pass
	$(MODEL_RUN) link link_every_fres "slack buffer overflow" WRITE_EVERY_FRES=true
	$(MODEL_RUN) link link_buggy_fres "FRES cut a packet|body word taken as a head|packets merged" BUGGY_FRES=true
	$(MODEL_RUN) link link_buggy_idle "body word taken as a head|packets merged" BUGGY_IDLE=true
	$(MODEL_RUN) link link_buggy_room "slack buffer overflow" BUGGY_ROOM=true
	$(MODEL_RUN) link link_buggy_refresh "deadlock" BUGGY_REFRESH=true CHECK_PROGRESS=true
	$(MODEL_RUN) link link_buggy_refresh_live "liveness" BUGGY_REFRESH=true CHECK_PROGRESS=true --deadlock-detection=off
	$(MODEL_RUN) path path_buggy_fres "FRES cut a packet that was not aborted" BUGGY_FRES=true
	$(MODEL_RUN) path path_buggy_ready "word sent to an output its packet did not request" BUGGY_READY=true
	$(MODEL_RUN) path path_buggy_timeout "beyond the timeout" BUGGY_TIMEOUT=true
	$(MODEL_RUN) path path_buggy_gap "packets merged at the staging write" BUGGY_GAP=true
	$(MODEL_RUN) path path_buggy_drop "credits \+ credit pulse" BUGGY_DROP=true
	$(MODEL_RUN) path path_buggy_hold "not back after the drain|at most one output" BUGGY_HOLD=true

# an include must not make model the default goal
.DEFAULT_GOAL := $(model_default_goal)
