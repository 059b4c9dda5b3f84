# Distributor window model

CXX ?= g++
CXXFLAGS ?= -O2 -std=c++17 -Wall -Wextra
BUILD ?= ../../build/model/window

.PHONY: all run run-small run-late clean

all: $(BUILD)/window_model

$(BUILD)/window_model: window_model.cpp
	mkdir -p $(BUILD)
	$(CXX) $(CXXFLAGS) -o $@ $<

# check the planned window over the adversarial and random calendars
run: $(BUILD)/window_model
	$(BUILD)/window_model

# show the check failing on a window of two words
run-small: $(BUILD)/window_model
	! $(BUILD)/window_model --window-words=2 --calendars=200

# show the check failing when the replacement comes one cycle later
run-late: $(BUILD)/window_model
	! $(BUILD)/window_model --announce=7 --calendars=200

clean:
	rm -f $(BUILD)/window_model
