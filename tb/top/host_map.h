// Host register map as the testbench uses it
#pragma once

#include <cstdint>

namespace tb::host {

constexpr uint8_t kCommandWrite = 0x02;
constexpr uint8_t kCommandRead = 0x03;

// Global registers
constexpr uint16_t kIdentity = 0x00;       // "PDET"
constexpr uint16_t kVersion = 0x04;        // major, minor
constexpr uint16_t kGeometry = 0x06;       // width, height (16 bits each, low byte first)
constexpr uint16_t kEnable = 0x10;         // bit 0 detection enable
constexpr uint16_t kStatus = 0x11;         // bit 0 detection idle, bits 2:1 camera lost
constexpr uint16_t kErrors = 0x12;         // bit 0 table write rejected, bit 1 bad command; write 1 to clear
constexpr uint16_t kIrqEnable = 0x13;
constexpr uint16_t kIrqStatus = 0x14;      // write 1 to clear
constexpr uint16_t kResetRequest = 0x15;   // write 1: bit 0 core, bit 1 sdram, bit 2 camera 0, bit 3 camera 1
constexpr uint16_t kThreshold = 0x18;      // 24 bits, low byte first, taken on the third byte
constexpr uint16_t kCloseTimer = 0x1c;     // 24 bits, core cycles, taken on the third byte
constexpr uint16_t kTableIndex = 0x20;     // 11 bits, low byte first, taken on the second byte
constexpr uint16_t kTableRecord = 0x30;    // 18 bytes, written on the last; the address wraps to 0x30

constexpr uint8_t kStatusIdle = 0x01;
constexpr uint8_t kErrorTableRejected = 0x01;
constexpr uint8_t kErrorBadCommand = 0x02;

constexpr uint8_t kIrqPublished0 = 0x01;
constexpr uint8_t kIrqPublished1 = 0x02;
constexpr uint8_t kIrqLost0 = 0x04;
constexpr uint8_t kIrqLost1 = 0x08;
constexpr uint8_t kIrqError = 0x10;
constexpr uint8_t kIrqIdle = 0x20;

// Camera registers at kCamera + 0x40 * camera
constexpr uint16_t kCamera = 0x80;
constexpr uint16_t kOverlayEnable = 0x00;
constexpr uint16_t kOverlayColor = 0x01;   // Y, Cb, Cr, taken on the third byte
constexpr uint16_t kCameraStatus = 0x04;   // bit 0 lost, bits 6:4 fault cause
constexpr uint16_t kListCounters = 0x0c;   // lists, good, partial, bad, lost, dropped (16 bits each)
constexpr uint16_t kCloseFrame = 0x18;     // frame of the camera's last list of any status (16 bits)
constexpr uint16_t kCloseStatus = 0x1a;    // bit 7 valid, bits 2:0 status of that list

// Mailbox of camera c at kMailbox * (c + 1): a 16-byte header, then 12 bytes a box
constexpr uint16_t kMailbox = 0x400;
constexpr int kHeaderBytes = 16;
constexpr int kBoxBytes = 12;
constexpr uint16_t kPrevious = 0x1000;     // added to a mailbox address for the previous good or partial list

}  // namespace tb::host
