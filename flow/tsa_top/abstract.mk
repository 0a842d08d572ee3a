LEVEL = tsa_band
ABSTRACT_SOURCE ?= final
VIEWS_SOURCE = $(ABSTRACT_SOURCE)
VIEWS_DIR = build/tsa_top/abstract
include flow/common/level.mk

.DEFAULT_GOAL := views
