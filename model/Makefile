# =============================================================================
# Makefile : protocol model checks of the list manager
# =============================================================================

BUILD   ?= ../build/model
THREADS ?= 2
LIMIT   ?= 300
CHECK   := BUILD=$(BUILD) THREADS=$(THREADS) LIMIT=$(LIMIT) ./check.sh

LISTS   := cell lists chain correctly and hold every present particle once
OWNED   := every present particle is in exactly its own cell list
REVIEW  := LOOKUP_RULE=2 CENTRE_RULE=1
SETTLED := settled state matches the updates
QUEUE   := SLOTS=1 EARLY_RELEASE=1 DEPART_QUEUE=true
CLEAN   := every clean particle is at the position that its last batch used
WALK    := every walk ends within WALK_BOUND cycles
STREAM  := SLOTS=2 SCRIPT=10 IN_CELL=true WALK_BOUND=10
MOVES   := SCRIPT=11 IN_CELL=true WALK_BOUND=9

.PHONY: model model-checks model-counterexamples clean

model: model-checks model-counterexamples

# ---- Specified rules and the review's fixes ---------------------------------

model-checks:
	@$(CHECK) protocol               nsu_protocol.m pass
	@$(CHECK) protocol-review        nsu_protocol.m pass $(REVIEW)
	@$(CHECK) manager                nsu_manager.m  pass
	@$(CHECK) manager-review         nsu_manager.m  pass $(REVIEW)
	@$(CHECK) manager-walked         nsu_manager.m  pass SLOTS=2 SCRIPT=1
	@$(CHECK) manager-through        nsu_manager.m  pass SLOTS=2 SCRIPT=2
	@$(CHECK) manager-stalled        nsu_manager.m  pass SLOTS=2 SCRIPT=3
	@$(CHECK) manager-stalled-review nsu_manager.m  pass SLOTS=2 SCRIPT=3 LOOKUP_RULE=2
	@$(CHECK) manager-centre         nsu_manager.m  pass SLOTS=2 SCRIPT=4
	@$(CHECK) manager-centre-review  nsu_manager.m  pass SLOTS=2 SCRIPT=4 CENTRE_RULE=1
	@$(CHECK) manager-own            nsu_manager.m  pass SLOTS=2 SCRIPT=5
	@$(CHECK) manager-own-review     nsu_manager.m  pass SLOTS=2 SCRIPT=5 LOOKUP_RULE=2
	@$(CHECK) manager-leaving        nsu_manager.m  pass SLOTS=2 SCRIPT=6
	@$(CHECK) manager-order          nsu_manager.m  pass WALK_ORDER=true
	@$(CHECK) manager-lagged         nsu_manager.m  pass RELEASE_DELAY=4
	@$(CHECK) manager-walked-order   nsu_manager.m  pass SLOTS=2 SCRIPT=1 WALK_ORDER=true
	@$(CHECK) manager-deferred       nsu_manager.m  pass SLOTS=2 SCRIPT=7
	@$(CHECK) manager-same-cell      nsu_manager.m  pass SLOTS=2 SCRIPT=8
	@$(CHECK) protocol-released      nsu_protocol.m pass SLOTS=1 EARLY_RELEASE=2
	@$(CHECK) protocol-depart-queue  nsu_protocol.m pass $(QUEUE)
	@$(CHECK) manager-in-cell        nsu_manager.m  pass IN_CELL=true PARTICLES=2
	@$(CHECK) manager-flag           nsu_manager.m  pass SLOTS=2 SCRIPT=9 IN_CELL=true
	@$(CHECK) manager-yield          nsu_manager.m  pass $(STREAM)
	@$(CHECK) manager-turn           nsu_manager.m  pass $(MOVES)

# ---- Faults that must be found ----------------------------------------------

model-counterexamples:
	@$(CHECK) fault-walk-hold        nsu_manager.m  "walk saw a different neighbourhood" SLOTS=2 SCRIPT=1 WALK_HOLD=false
	@$(CHECK) fault-lookup-always    nsu_manager.m  "$(LISTS)" SLOTS=2 SCRIPT=2 LOOKUP_RULE=0
	@$(CHECK) fault-lookup-plan      nsu_manager.m  "$(LISTS)" SLOTS=2 SCRIPT=3 LOOKUP_RULE=1
	@$(CHECK) fault-centre-plan      nsu_manager.m  "centre not passed by the home-cell walker" SLOTS=2 SCRIPT=4 CENTRE_RULE=0
	@$(CHECK) fault-walker-stales    nsu_manager.m  "own-word write drops a new reference" SLOTS=2 SCRIPT=5 LOOKUP_RULE=2 WALKER_STALES=false
	@$(CHECK) fault-dispatch-cycle   nsu_manager.m  "own-word write drops a new reference" SLOTS=2 SCRIPT=5 DISPATCH_TEST=false
	@$(CHECK) fault-reference-race   nsu_manager.m  "write inside the walker's reference update" SLOTS=2 SCRIPT=6 WALK_HOLD=false
	@$(CHECK) fault-release-some     nsu_manager.m  "walk saw a different neighbourhood" SLOTS=2 SCRIPT=1 WALK_ORDER=true RELEASE_RULE=0
	@$(CHECK) fault-release-twice    nsu_manager.m  "walk met a particle twice" SLOTS=2 SCRIPT=4 RELEASE_RULE=0
	@$(CHECK) fault-release-early    nsu_manager.m  "write inside the walker's reference update" SLOTS=2 SCRIPT=7 RELEASE_RULE=1
	@$(CHECK) fault-same-cell        nsu_manager.m  "$(LISTS)" SLOTS=2 SCRIPT=8 CELL_ORDER=false
	@$(CHECK) fault-message-lookup   nsu_protocol.m "$(OWNED)" LOOKUP_RULE=1
	@$(CHECK) fault-message-centre   nsu_protocol.m "centre outside its home cell at walk start" CENTRE_RULE=0
	@$(CHECK) fault-message-return   nsu_protocol.m "settled state matches the updates" CENTRE_RULE=1 CENTRE_RETURN=false
	@$(CHECK) fault-message-order    nsu_protocol.m "operations on one cell performed out of arrival order" CELL_ORDER=false
	@$(CHECK) fault-message-wait     nsu_protocol.m "update classified as" PARTICLE_WAIT=false
	@$(CHECK) fault-message-depart   nsu_protocol.m "unexpected departure inside a batch" DEPART_WAIT=false
	@$(CHECK) fault-message-drain    nsu_protocol.m "deadlock" DRAIN_EARLY=false
	@$(CHECK) fault-message-ahead    nsu_protocol.m "$(SETTLED)" $(QUEUE) DEPART_WAIT=false DEPART_AHEAD=true
	@$(CHECK) fault-message-queue    nsu_protocol.m "$(SETTLED)" $(QUEUE) DEPART_FIRST=false
	@$(CHECK) fault-message-clean    nsu_protocol.m "no absent particle is left dirty" SLOTS=1 DEPART_CLEAR=false
	@$(CHECK) fault-centre-flag      nsu_manager.m  "$(CLEAN)" SLOTS=2 SCRIPT=9 IN_CELL=true CENTRE_FLAG=false
	@$(CHECK) fault-centre-open      nsu_manager.m  "$(CLEAN)" IN_CELL=true PARTICLES=2 CENTRE_FLAG=false
	@$(CHECK) fault-no-yield         nsu_manager.m  "$(WALK)" $(STREAM) YIELD_RULE=false
	@$(CHECK) fault-no-turn          nsu_manager.m  "$(WALK)" $(MOVES) TURN_RULE=false

clean:
	rm -rf $(BUILD)
