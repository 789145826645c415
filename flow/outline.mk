CELL_AREA_UM2 = 7714
MACRO_AREA_UM2 = 3531
UTILIZATION = 0.54
ASPECT_RATIO = 2
NOTCH_WIDTH_SHARE = 0.25
NOTCH_HEIGHT_SHARE = 0.3333
OUTLINE_PITCH = 17.28
ROW_PITCH = 2.16
CORE_MARGIN = 2.16

CORE_TARGET_UM2 := $(shell awk 'BEGIN { print ($(CELL_AREA_UM2) + $(MACRO_AREA_UM2)) / $(UTILIZATION) }')
DIE_WIDTH := $(shell awk 'BEGIN { h = sqrt($(CORE_TARGET_UM2) / ($(ASPECT_RATIO) * (1 - $(NOTCH_WIDTH_SHARE) * $(NOTCH_HEIGHT_SHARE)))); \
	n = int($(ASPECT_RATIO) * h / $(OUTLINE_PITCH)); if (n * $(OUTLINE_PITCH) < $(ASPECT_RATIO) * h) n++; printf "%.2f", n * $(OUTLINE_PITCH) }')
NOTCH_WIDTH := $(shell awk 'BEGIN { printf "%.2f", int($(DIE_WIDTH) * $(NOTCH_WIDTH_SHARE) / $(OUTLINE_PITCH) + 0.5) * $(OUTLINE_PITCH) }')
DIE_HEIGHT := $(shell awk 'BEGIN { m = $(CORE_MARGIN); for (h = $(ROW_PITCH); ; h += $(ROW_PITCH)) { \
	notch = int(h * $(NOTCH_HEIGHT_SHARE) / $(ROW_PITCH) + 0.5) * $(ROW_PITCH); \
	if (($(DIE_WIDTH) - 2 * m) * (h - 2 * m) - $(NOTCH_WIDTH) * notch >= $(CORE_TARGET_UM2)) break }; printf "%.2f", h }')
NOTCH_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", int($(DIE_HEIGHT) * $(NOTCH_HEIGHT_SHARE) / $(ROW_PITCH) + 0.5) * $(ROW_PITCH) }')
NOTCH_BOTTOM := $(shell awk 'BEGIN { printf "%.2f", $(DIE_HEIGHT) - $(NOTCH_HEIGHT) }')
TOP_STRAP_PITCH_X := $(shell awk 'BEGIN { printf "%.2f", $(DIE_WIDTH) / int($(DIE_WIDTH) / $(OUTLINE_PITCH) + 0.5) }')
TOP_STRAP_PITCH_Y := $(shell awk 'BEGIN { printf "%.2f", $(DIE_HEIGHT) / int($(DIE_HEIGHT) / $(OUTLINE_PITCH) + 0.5) }')
